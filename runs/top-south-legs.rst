top-south-legs
==============

Eight south head inputs missed setup at SS at the top's sign-off on the
layout of ``fa5a46f`` (run record *signoff-top*):

::

    fail setup/func/SS: -0.030974 ns (at least 0), head7_record[5] to g_head[7].u_ingress.port_record[5]$_DFF_P_/D; 8 of 35471 endpoints miss, by 0.09236 ns in all

The path runs from the pin on the south edge up the channel to the repeater
at the crossing of the channels, on to the repeater at the channel's mouth,
and into the port register: 323 ps after the 330 ps budget, where the
period leaves about 290 ps once the uncertainty, the setup time and the
derated clock (the budget's reference launches at its late arrival and the
port register captures at its early one, 70 ps apart at SS) are taken off.
Of the 323 ps, 187 ps are the two legs' wires as the sign-off command's
extraction reads them, against some 110 ps in the flow's extraction (run
record *top-correlation*). The ready outputs that run back down the same
channels missed by up to 24.5 ps on the same account.

Attempts
--------

Each attempt was routed to the end and compared on both extractions by
``make correlation``. Slack is the worst of the functional mode at SS.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Worst on the open extraction
     - Largest gap to the flow
   * - Legs at twice the width (non-default rule on M5 to M7)
     - not routable: the width tables of M5 to M7 allow 0.024 and then
       0.12 um, so the router wrote every leg as a taper at the least
       width, and the repair's changes left 20,528 markers
     - not extracted
     -
   * - Legs on M7 alone, whose resistance per um is two thirds of M5's
     - routed clean
     - -28.2 ps (``g_head[5]`` ``port_record[14]``)
     - 61.2 ps
   * - Twice the spacing from the neighbouring legs (non-default rule,
       default width, M5 to M7)
     - routed clean, 158 um of 70,000 um of leg wire left as taper at pins
     - -10.5 ps (``g_head[7]`` ``port_record[5]``)
     - 16.3 ps
   * - Three times the spacing, and routed repairs to a 16 ps setup
       margin, the gap of the attempt before
     - routed clean
     - +2.1 ps (``hint_data[31]``); south heads +4.7 ps
       (``head7_ready``) and +11.2 ps (``g_head[6]`` ``port_record[2]``)
     - 24.4 ps

The channels hold 104 legs each on M5 to M7, 364 tracks wide, so three
times the spacing (two tracks a leg) still fits. Moving the capture of the
port registers later, as useful skew, was looked at and left: the paths out
of the port registers had 5 to 12 ps of slack. The clock tree stage now
delays a head's port clock gate when its registers see the clock more than
10 ps before the mean late arrival of the core registers; no gate needed a
buffer in these runs.

A register stage in the crossing was not taken. The field in each crossing
is 6 x 6 um and holds the 104 repeaters of its two heads; 104 scan flops
alone would need more than its area, and the channels may not grow past
12 um.

Not checked
-----------

The figures of the attempts are the flow's and the open extractor's in the
layout tool's timer; the sign-off command's own reading of the final layout
is in run record *signoff-closure*. Hold at FF on these inputs was read
only from the flow's extraction (10.1 ps or more at every endpoint).
