flat-timing
===========

``make flat-timing`` timed the assembled design flat on the final netlists
and extracted parasitics of the last sign-off runs of both levels: the
top's layout of commit ``fa5a46f`` (run *signoff-top*) over the slice of run
*signoff-slice*. The six files were copied into the build folder before the
run, so that a new sign-off run could not change them under it. Both modes
were timed at SS and FF, one session after another in OpenSTA on three
threads. A session took 16 to 18 minutes and 14 GB, and the run 69
minutes.

The summary ends with ``FAIL`` on one group alone::

    flat-summary: FAIL func at SS: setup of group input ports at -31.0 ps, 8 endpoints, worst g_head[7].u_ingress.port_record[5]$_DFF_P_/D

The input ports miss setup at func SS by 31.0 ps at eight inputs of head 7,
which is the top's own sign-off miss that ``signoff/pending`` lists. Every
path inside the slices, across the slice boundary and through the spine
meets in both modes at both corners.

The run before
--------------

The run before, on the same layouts, timed the port paths against the mean
clock arrival over every register of both levels and read -86.8 ps of
setup at ``head6_ready`` and -1.8 ps of hold at ``table_rsp_data[118]``. It
listed only 20 paths of each clock, so paths inside the slices with a slack
between -46.3 and +9.0 ps could have hidden behind the port paths, and 225
drivers without parasitics were not traced. The changes below followed.

Port reference
--------------

The constraints count the port budgets from the register nearest the mean
clock arrival at the registers. In the top's sign-off the slices are timing
views, and the mean is that of the top's 16,264 flops on ``clk``, 554.5 ps
at SS. In a flat session the 96,032 flops of the slices count too, and the
mean fell to 501.3 ps. The session now disables the first clock buffer of
each slice (``clkbuf_0_clk``) while it reads the constraints, and enables it
again before it times anything. It then chooses the same reference pins as
the top's sign-off, at SS as below and at FF::

    flat: constraints read with the clock cut at 8 slice tree roots
    flat: clk port budgets from u_record_crossbar.g_slice[0].credits[2]$_DFF_P_/CLK, clock arrival 521.02 to 587.92 ps
    flat: s_axi_aclk port budgets from u_config_axi.request_address[4]$_DFFE_PP_/CLK, clock arrival 512.43 to 574.78 ps

The midpoint of that pin's arrival, 554.47 ps, equals the mean over the
top's flops to 0.01 ps. The constraint files were not changed.

Timer
-----

With the top's own reference the router's timer still read -25.4 ps at
``head6_ready`` on the top's netlist and parasitics alone, where OpenSTA,
which the sign-off command runs, read +12.0 ps. The two differ at the
capture side of an output budget. Each session chose its own reference pin,
both within 0.1 ps of the mean.

.. list-table::
   :header-rows: 1

   * - ``head6_ready``, func SS
     - Router's timer
     - OpenSTA
   * - reference pin
     - ``u_table_port.g_request[0].u_queue.g_entry[1].stored[151]``
     - ``u_hint_merge.g_queue[4].u_queue.g_entry[1].stored[10]``
   * - clock arrival taken at that pin (ps)
     - 518.5, early
     - 589.8, late
   * - credit for the clock path shared with the launch (ps)
     - 34.2
     - 0
   * - required time (ps)
     - 941.4
     - 978.5
   * - slack (ps)
     - -25.4
     - +12.0

The sessions therefore run in OpenSTA now. The flat port figures then equal
the top's sign-off: -31.0 ps at ``head7_record[5]`` with eight failing
endpoints and -92.4 ps in all, and +10.1 ps at ``head6_ready``.

In OpenSTA a clock gate whose scan enable is held at 1 passes no rising
edge, and the first shift session left 66,503 registers without a clock.
The summary refused it::

    flat-summary: FAIL .../shift_SS/arrivals.txt:5: no clock arrival at g_head[0].u_ingress.g_queue[0].g_entry[0].stored[0]$_DFF_P_/CLK ('---' '---')

The session now reads the sequential libraries through a copy without the
condition on the clock gates' arcs to the gated clock (ten lines in each
library), as the sign-off runs do. On the top alone in the shift mode,
14,183 of 16,272 registers had no clock before and none after.

Groups
------

The summary now gives the worst setup and hold of each group: input
ports, output ports, the spine, top to slice, slice to top, slice to slice
and inside each of the eight slice instances. Each session queries every
start (the inputs, the top's cells and each slice's cells) and takes the
worst path from it to every endpoint that it reaches, so no path hides
behind a list length. The worst slack of the groups equals that of the
design in every session. No path runs from one slice into another. Inside
the slices the flat figures equal the slice's own sign-off wherever its
worst path lies inside the slice (+10.3 ps of setup and +23.6 ps of hold at
SS, +10.5 ps of hold at FF), and the eight instances agree within 0.1 ps.
The table of every group in every session stands in the *Timing closure*
guide, section Figures by group. The lines of func SS::

    group              side      slack  failing  verdict  startpoint -> endpoint
    input ports        setup     -31.0        8  FAIL     head7_record[5] -> g_head[7].u_ingress.port_record[5]$_DFF_P_/D
    output ports       setup      10.1        0  pass     g_head[6].u_ingress.head_ready$_DFF_P_/QN -> head6_ready
    spine              setup      16.1        0  pass     u_config_axi.request_address[11]$_DFFE_PP_/QN -> u_config_registers.response_data[22]$_DFFE_PP_/D
    top to slice       setup       9.1        0  pass     u_table_port.g_fill[0].fill_data[66]$_DFF_P_/QN -> u_slice_3/response_data[66]$_DFF_P_/D
    slice to top       hold       36.9        0  pass     u_slice_6/u_request_queue.req_data[155]$_DFFE_PP_/QN -> u_table_port.g_request[6].u_queue.g_entry[0].stored[155]$_DFF_P_/D
    slice to slice     setup       ---      ---  no path
    inside u_slice_3   setup      10.2        0  pass     u_slice_3/response_valid$_SDFF_PP0_/QN -> u_slice_3/page_was_quiet[4]$_DFF_P_/D
    inside u_slice_3   hold       23.6        0  pass     u_slice_3/visit_entry[25]$_DFFE_PP_/QN -> u_slice_3/g_pending[4].g_page[5].stored[27]$_DFF_P_/SI

Drivers without parasitics
--------------------------

All 225 drivers without parasitics drive no load, and every driver with a
load read its parasitics in every session. Such a net has no wire, so the
extraction writes no net for it. The drivers are the same in every session.

.. list-table::
   :header-rows: 1

   * - Level
     - Drivers
     - Cause
   * - top
     - 33
     - ``CON`` of the full adders ``_39671_``, ``_39768_``, ``_39912_``,
       ``_39929_``, ``_39959_``, ``_39966_``, ``_39975_``, ``_39992_``,
       ``_40005_``, ``_40023_``, ``_40056_``, ``_40089_``, ``_54710_``,
       ``_54716_``, ``_54722_``, ``_54727_``, ``_54739_``, ``_54744_``,
       ``_54749_``, ``_54754_``, ``_54759_``, ``_54764_``, ``_54769_``,
       ``_54774_``, ``_54779_``, ``_54790_``, ``_54803_``, ``_54816_``,
       ``_54829_``, ``_54842_``, ``_54855_``, ``_54868_`` and ``_54881_``,
       on nets without a load
   * - each slice instance
     - 5
     - ``SN`` of the full adders ``_062824_``, ``_065927_``, ``_085823_``,
       ``_085887_`` and ``_090260_``, which the netlist leaves unconnected
   * - each slice instance
     - 9
     - ``CON`` of ``_064287_``, ``_065129_``, ``_065983_``, ``_067145_``,
       ``_073221_``, ``_077667_``, ``_079979_`` and ``_084990_``, and ``SN`` of
       ``_088512_``, on nets without a load
   * - each slice instance
     - 10
     - ``rdata_out[54]`` to ``rdata_out[63]`` of ``u_tag_ram.u_macro``, which
       the two 27-bit tags of a set leave unused

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ps)
     - After (ps)
     - Own sign-off (ps)
   * - worst setup, func SS
     - -86.8, ``head6_ready``
     - -31.0, ``head7_record[5]``
     - -31.0 (top)
   * - setup TNS, func SS
     - -2,281.2
     - -92.4
     - -92.4 (top)
   * - setup at ``head6_ready``, func SS
     - -86.8
     - +10.1
     - +10.1 (top)
   * - worst hold, func FF
     - -1.8, ``table_rsp_data[118]``
     - +10.5, inside each slice
     - +10.5 (slice)
   * - hold from ``table_rsp_data[118]``, func FF
     - -1.8
     - +20.6
     -
   * - setup inside the slices, func SS
     - not separated
     - +10.2
     - +10.3 (slice)
   * - hold inside the slices, func SS
     - not separated
     - +23.6
     - +23.6 (slice)
   * - setup top to slice, func SS
     - +9.0
     - +9.1
     -
   * - hold slice to top, func FF
     - +23.5
     - +23.5
     -
   * - drivers without parasitics
     - 225, not traced
     - 225, none with a load
     -

The spread of clock arrival over every register of both levels is 101.8 ps
at SS and 89.5 ps at FF in both modes, against 120 ps, within 0.1 ps of the
run before.

Not checked
-----------

The typical corner was not timed flat, and neither were pulse widths and
minimum periods, which the sign-off runs check at each level. The register
files have a typical view only, so every figure through them is an
estimate. The sign-off extraction has one set of RC rules, so the SS and FF
sessions read the same parasitics.
