cells-by-function
=================

Each instance of both final layouts (commit ``fa5a46f``, with the slice
layout of ``b917ad2``) was put in one class by its function with ``make
cell-classes``. The target runs ``flow/cell_classes.tcl`` on each level's
final database and the flow's own extraction (``final.spef``), times both
modes at SS and FF as the finish stage does, and writes
``build/<level>/reports/cell_classes.txt``. The counted cells are 67,213 in
the slice and 67,199 at the top, as in runs *signoff-slice* and
*signoff-top*.

Classes
-------

The master decides first: blocks, taps, fill and decap, tie cells, scan
flops and clock gates. A buffer or inverter that drives a clock net, by the
net's type or by the timer, is a clock buffer. Any other cell whose name is
in the synthesized netlist is logic, because sizing and the scan swap keep
the name. The other cells must match one of the name patterns of the cells
that the flow and the repairs insert, which the script lists with the step
behind each. A cell that matches none fails the run. On a copy of the
slice's database with a NAND2 named ``spare_gate_0`` added, the target
stopped with::

    cells: 1 instances without a class, first spare_gate_0 (NAND2x1p5_ASAP7_75t_R)

A missing database, parasitics file or netlist also fails it. In the tables
the share is that of the counted cells, which leave out taps, fill, decap
and blocks, as the finish stage does.

.. list-table:: Slice (``attribution_slice``)
   :header-rows: 1
   :widths: 14 9 8 69

   * - Class
     - Count
     - Share
     - Why
   * - logic
     - 39,713
     - 59.1%
     - The synthesized gates (38,165), and 1,548 gates and inverters that
       setup repair at placement rebuilt from them.
   * - registers
     - 12,004
     - 17.9%
     - The synthesized flops, each made the scan flop of the same drive by
       the scan stage for full scan.
   * - clock gates
     - 76
     - 0.1%
     - The ICGs of the RTL's clock gates: 64 pending-line delta gates, 8 hint
       slots, 2 request entries, the waiting and the victim gate.
   * - clock buffers
     - 830
     - 1.2%
     - 821 buffers of the clock tree and 9 register-file clock buffers that
       the clock tree stage puts beside the nearest leaf.
   * - repeaters
     - 7,039
     - 10.5%
     - Buffers and inverters of setup and design repair: 4,701 from
       placement and 2,184 from routing, and 154 for slew and load, 56 of
       them on the scan enable tree in the ECO stage.
   * - hold buffers
     - 6,346
     - 9.4%
     - Hold repair, 2,873 in the clock tree stage and 3,473 in the routing
       stage. 5,067 of them lie on scan links into SI pins.
   * - port buffers
     - 671
     - 1.0%
     - One buffer on each of 301 inputs and 365 outputs at placement, the
       four scan input buffers of stitching and the scan enable buffer.
   * - tie cells
     - 534
     - 0.8%
     - One tie for each constant input: 512 write-mask bits of the entry
       register files tied high, 10 mask bits, 10 data bits and the read
       enable of the tag register file, and one register's D (below).
   * - taps
     - 2,535
     - n/a
     - Taps every 25 um and at the row ends.
   * - fill and decap
     - 64,631
     - n/a
     - 29,767 decap and 34,864 filler cells in the free sites.
   * - macros
     - 9
     - n/a
     - Eight entry register files and the tag register file.

.. list-table:: Top (``restharrow_hat``)
   :header-rows: 1
   :widths: 14 9 8 69

   * - Class
     - Count
     - Share
     - Why
   * - logic
     - 18,685
     - 27.8%
     - The synthesized gates of the spine (18,309), and 376 that setup repair
       rebuilt.
   * - registers
     - 16,427
     - 24.4%
     - The synthesized flops, as scan flops. The queues of the heads, of the
       table port and of the hint merge hold most of them.
   * - clock gates
     - 216
     - 0.3%
     - The ICGs of the RTL's clock gates.
   * - clock buffers
     - 1,535
     - 2.3%
     - 1,516 buffers of the two trees, 13 delay buffers at the root of
       ``s_axi_aclk``, the buffers of the four outer slices' clock pins, and
       two port buffers (below).
   * - repeaters
     - 9,539
     - 14.2%
     - 2,170 far-slice repeaters and 416 south head repeaters that the
       placement stage places, and 6,953 buffers of setup and design repair,
       6,141 of them from placement.
   * - hold buffers
     - 20,004
     - 29.8%
     - Hold repair: 24 left from placement, 6,631 from the clock tree stage
       and 13,349 from the routing stage. 13,011 lie on scan links.
   * - port buffers
     - 791
     - 1.2%
     - The placement stage's buffers beside the signal pins (786, and two
       more on the clock pins) and five scan input buffers.
   * - tie cells
     - 2
     - 0.0%
     - The D inputs of two registers that hold a constant (below).
   * - taps
     - 6,994
     - n/a
     - Taps in the rows of the spine, the branch and the repeater fields.
   * - fill and decap
     - 177,881
     - n/a
     - 137,752 decap and 40,129 filler cells.
   * - blocks
     - 8
     - n/a
     - The slices.

Against synthesis
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - synthesized cells, blocks left out
     - 52,198
     - 35,281
   * - kept by the layout, under their names
     - 50,247
     - 34,952
   * - taken out or rebuilt by repair
     - 1,951
     - 329
   * - inserted by the layout
     - 16,966
     - 32,247
   * - counted cells of the final layout
     - 67,213
     - 67,199
   * - growth over synthesis
     - 28.8%
     - 90.5%

The slice synthesizes to within 0.4% of the corrected size of about 52,000
cells at eight pending lines (finding R22 of the *Restharrow-HAT design
review*). The layout adds 29% to it and 90% to the top, and most of what it
adds is hold padding and repair buffering. Eight slices and the top count
604,903 cells.

Cells without function
----------------------

For each buffer that drives one sink, and each inverter that drives
another alone, the script estimates whether taking it out keeps the limits
on the final parasitics. The setup slack at its driver must be at least 10%
of the period (74.1 ps), because a buffer that shields a late net from a
side load has slack of its own. The hold slack less its early delay must
keep the flow's 10 ps margin, and the driver's slew, scaled by the
capacitance that it would then drive, must stay under half the 320 ps
limit. In each chain of hold buffers it counts how many can go in order of
their delay. The test takes one cell at a time, so trials decided the
counts below. For each trial the listed cells were taken out of a copy of
the final database, the changed nets were routed again and extracted, and
both modes were timed at both corners.

Hold buffers that the final timing does not need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - hold buffers
     - 6,346
     - 20,004
   * - listed beyond the margin by the test
     - 2,267
     - 12,273
   * - taken out in the trial
     - 2,267
     - 12,273, then 12,171
   * - worst setup before, after (ps)
     - 5.5, 5.5
     - 4.9, 5.3
   * - worst hold before, after (ps)
     - 10.5, 6.2
     - 12.4, -21.7, then -1.1
   * - ends under the 10 ps margin, under 0
     - 8, 0
     - 42, 9, then 1, 1
   * - slew and capacitance violations
     - 0
     - 0

At the top the second trial kept the 102 buffers on the chains into the 42
ends of the first, and one end (``u_config_axi.aw_address[11]``) stayed at
-1.1 ps behind logic. About 2,260 of the slice's hold buffers and 12,100 of
the top's serve no function, a third and three fifths. The script finds
2,702 and 4,076 more that only the flow's margin asks for. With these out
too (4,969 in all) the slice kept setup at 5.2 ps, and hold was -0.5 ps at
2 ends and under the margin at 1,486.

Against the 10 ps asked, the chains end with 19.8 to 35.9 ps of hold slack
in the slice and 24.6 to 52.7 ps at the top (tenth to ninetieth
percentile). Hold is repaired at four points, each on its own estimate and
each to the 10 ps margin: in the setup repairs' own hold passes, in the
clock tree stage on placement parasitics, in the routing stage on global
routes, and on extracted wires in the routing stage's hook. No step takes
back what a later repair or the later wires made needless. In the slice
each of the last three started at about -20 ps and ended at +10 ps, and
the next step moved the ends again. At the top both repairs of the routing
stage started with hold met, at +0.03 ps on global routes and at +4.7 ps on
extracted wires, and they added about 7,600 and 5,445 buffers to reach the
margin. Each buffer adds 12 to 17 ps where an end lacked a few.

Proposed change: in both ECO stages, after the timing repair, take out the
hold buffers that ``make cell-classes`` lists beyond the margin, route the
changed nets, extract, and put back the buffers of any chain whose end
then falls under the margin. The trials are that step without its last
part. The scan order below removes most of these buffers at their cause.

Hold buffers on scan links between clock leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - links from one scan flop to the next, leaf nets
     - 11,938, 621
     - 16,422, 1,159
   * - links within one leaf, with hold buffers, buffers
     - 4,685, 64, 64
     - 4,762, 102, 102
   * - links between leaves, with hold buffers, buffers
     - 7,253, 4,271, 4,969
     - 11,660, 9,612, 12,943

Stitching runs after placement, before the clock tree, and orders the flops
by place alone, in bands of vertical strips in the slice and along a Hilbert
curve at the top. So 61% of the slice's links and 71% of the top's join
flops under different leaf buffers. Such a link sees the skew and the
derates of the tree's unshared branches. In this slice path at FF the
capture clock comes 20.5 ps after the launch clock, and the buffer is
needed::

             26.5    4.1  140.0 ^ buffer_address[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
       3.4   22.3   31.5  171.5 v buffer_address[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
       0.8    6.9   21.9  193.4 v hold25222/Y (BUFx4_ASAP7_75t_R)
              6.9    0.0  193.5 v buffer_address[19]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
      ...
             31.7    6.2  160.5 ^ buffer_address[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                     8.0  168.5   clock uncertainty
                    -3.2  165.2   clock reconvergence pessimism
                     7.8  173.0   library hold time
      ...
                           20.4   slack (MET)

Within one leaf only 1.4% of the slice's links need a buffer.

Proposed change: stitch the chains again in the clock tree stage, after
``clock_tree_synthesis`` and before the hold repair. Keep each chain's flops
and ports, group the flops by the leaf net that clocks them, and visit the
leaves in the order of the present strips or curve, so that a chain changes
leaf once per leaf. Write ``scan_chains.txt`` again, since the scan shift
simulation reads it. At this layout's rates per link that leaves about 580
hold buffers on the slice's scan links in place of 5,033, and about 1,600 at
the top in place of 13,045. The estimate is not run, and it overlaps the
list above, of which 1,940 and 8,032 buffers lie on scan links.

Buffers in the top's clock paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock pin of the top drives a root buffer that drives nothing but a
port buffer (BUFx4, RVT), and the tree starts behind the port buffer:
``clkbuf_0_clk`` and ``port_buffer_025199`` on ``clk``, and
``clkbuf_0_s_axi_aclk`` and ``port_buffer_19025389`` on ``s_axi_aclk``. On
``clk`` they add 34.3 ps at FF before the tree::

       2.7    7.5    1.1    1.1 ^ clk (in)
       6.9    9.4   13.4   14.6 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
       2.1    8.7   20.9   35.5 ^ port_buffer_025199/Y (BUFx4_ASAP7_75t_R)
      41.3   26.3   16.2   51.7 ^ clkbuf_0_port_net_025199/Y (BUFx12_ASAP7_75t_SL)

The placement stage buffers every port whose net is of type SIGNAL and
meets logic. Before the trees are built the clock nets are SIGNAL too, so
both clock pins got a buffer, and the tree builder then made one tree on the
pin's net and another behind the buffer. The *Restharrow-HAT specification*
describes the result as built (section Clock trees).

Proposed change: in ``flow/restharrow_hat/place.tcl`` skip the clock source
ports in the port loop::

    set clock_ports [lmap pin [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $pin}]
    ...
    if {[$bterm getName] in $clock_ports} { continue }

The specification's section Clock trees and the insertion delays in the
*Restharrow-HAT integration notes* then need the new figures.

Registers that hold a constant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three registers have a tie cell on D: ``s1_cam_index[3]`` in the slice, and
``u_table_port.u_column_0.column_slice[2]`` and
``u_table_port.u_column_1.column_slice[1]`` at the top. The slice's CAM
index is 4 bits wide, but at eight pending lines its top bit is always 0.
Column 0 takes slices 0 to 3 and column 1 slices 4 and 5, so one bit of each
column's slice number never changes. Synthesis keeps every register by name,
because the sign-off RTL check pairs registers, and so these registers stay
with their D tied, along with the logic that reads them. The RTL is frozen,
so no change is proposed now. At the next RTL change, size the CAM index by
the number of pending lines and keep only the varying bits of the column's
slice number.

Hold on the slice inputs
~~~~~~~~~~~~~~~~~~~~~~~~

In the slice, 299 hold chains of 706 buffers lie behind the input port
buffers, with a median slack of 17.3 ps. The slice inputs have a minimum
input delay of 0 ps, and the hold repair pads each input path to that. The
*Slice port budgets* measure an early margin of at least 45.6 ps for every
input at all eight sites (section Legs and margins at each site). Proposed
change: a minimum input delay of about 30 ps on the slice inputs, derived in
the *Slice port budgets* from the measured margins. It would take out most
of the 706 buffers in each slice. This was not run. At the top, 448 port
buffers drive nothing but a hold chain, 258 of them on the table responses
and 181 on the west head records. No measurement of the neighbours bounds
their minimum input delay of 0 ps, so no change is proposed there.

Repair buffers that the test alone passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - repair buffers that pass, from placement
     - 99, 84
     - 1,420, 1,153
   * - inverter pairs that pass
     - 59
     - 0
   * - worst setup before, after (ps)
     - 5.5, -5.2
     - 4.9, 3.7
   * - slew violations after
     - 0
     - 21, up to 735 ps

The trials took out the buffers and not the inverter pairs. These buffers
stay candidates. In the slice one path to ``page_was_quiet[7]``
failed at -5.2 ps because a net that the incremental route laid again came
out slower. At the top, neighbouring repeaters of the long scan nets went
together, and ``rebuffer28580/A`` reached 734.8 ps of slew. Most of them
come from the placement stage, whose estimate times long nets with the
platform's mean wire (about two and a half times the resistance of M7, as
the placement script notes), and the later repairs on routed wires keep
them. No change is proposed until a repair that times each removal runs.

The 179 south head mouth repeaters and 121 far-slice repeaters that also pass
the test are kept. A mouth repeater ends a don't-touch leg, so that the
repair's buffers stay out of the repeater fields (run
*top-south-repeaters*), and a far-slice repeater keeps the leg over the near
slice free of buffers (run *top-far-slice-nets*).

What was not checked
--------------------

At ``c689a36`` no cell drove nothing at either level but the 88 idle
buffers of the top listed in run record *signoff-closure*. The route stage
removes such buffers before global routing (88 at the layout of
``b125172``), and at that layout 14 more (``rebuffer16569`` to
``rebuffer16944``) drove nothing at the top, left by the setup and hold
repairs on the global routes. Their cause was the order: the removal ran
before those repairs. The route stage now removes idle buffers again after
the repairs on the global routes, before detailed routing (14 on the
layout of the fifth attempt of run record *top-far-legs*, which
``b125172``'s route would have given too), and the floorplan check fails on
any buffer or inverter that drives nothing; on ``b125172``'s final database
it failed with ``14 buffers or inverters drive nothing: rebuffer16569,
rebuffer16575, rebuffer16634, rebuffer16651``. At ``eff714e`` no cell drives
nothing at either level (run record *signoff-closed*). The timing is the flow's own
extraction, not the sign-off command's per-corner parasitics, and it counts
no crosstalk. The trials' router markers were not mended, so they say
nothing on DRC, and no trial was run through sign-off. The stage of each
inserted cell was found from the instance names in the stage checkpoints.
The slice's early checkpoints were written again by a repeat of its flow,
whose cell counts at each stage match. The estimates for scan order and
input budget were not run.

Top at eff714e
--------------

``make cell-classes`` of run record *signoff-closed* counted 48,949 cells
at the top (62,890 in the slice, unchanged). Every signal pin of a far slice
now has its placed repeater, so the repair's chains on the fill bus and the
scan nets of the far slices went.

.. list-table::
   :header-rows: 1

   * - Class
     - b125172
     - eff714e
   * - logic
     - 18,942
     - 18,840 (496 rebuilt by repair)
   * - registers
     - 16,427
     - 16,427
   * - clock gates, clock buffers
     - 216, 1,465
     - 216, 1,568
   * - repeaters
     - 9,891
     - 8,191: 2,728 far slice, 416 south head, 808 of the scan enable tree,
       3,923 of timing and design repair and 316 for slew and load
   * - hold buffers
     - 4,573
     - 2,687
   * - port buffers
     - 1,018
     - 1,018
   * - buffers that drive nothing
     - 14
     - 0
   * - counted cells
     - 52,534
     - 48,949
