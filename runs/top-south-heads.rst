top-south-heads
===============

With the slice at 153.9 um, the nets of heads 4 to 7 run about 327 um up
their channel from the pin to the first cell in the spine. The global route
kept them on M7 as planned (finding R13), yet about 200 pins on these nets
broke the 320 ps slew limit, and their input paths moved between meeting and
missing the 330 ps budget from one run to the next:

::

   Startpoint: head6_record[41] (input port clocked by clk)
     1   78.8  161.5   61.8  391.8 v head6_record[41] (in)
     1   12.5   80.0  359.5  751.4 v rebuffer150/Y (BUFx2_ASAP7_75t_SL)
                            -57.8   slack (VIOLATED)

``report_net`` gave 76 fF for 327 um of M7, about half of it coupling to the
other head nets, which fill the 10 um channel at two tracks a net. With
4.1 kOhm of wire the slew at the channel mouth was about 600 ps. Two changes
were tried on the same netlist (35,261 cells), both with the far slice nets
unbuffered:

.. list-table::
   :header-rows: 1

   * - South head nets
     - Global route WNS / TNS (ps)
     - Slew violations on these nets
   * - M7 only
     - -41.3 / -122
     - about 200
   * - M5 and M7, twice the width and spacing
     - -208.1 / -5,930
     - 139

The wide rule congested the channels and cost far more elsewhere than it
saved, and M7 alone changed nothing, so the nets stay on M5 and M7 at the
plain rule. In the placement of run ``top-place`` these paths met on the
global routes, but about 200 pins on these nets still broke the slew limit. A register at the channel mouth (a fence for the port
registers) met the input budget but moved the miss into the ingress logic
behind it (-62.5 ps on the global routes). The run stayed open
until every south head net was split at its channel crossing with one
repeater (run ``top-south-repeaters``).
