================================
Restharrow-HAT integration notes
================================

Restharrow-HAT sits between the eight heads of the memory expander, the DRAM
controller's scheduler, which serves its vector-table port, the placement
engine, which takes its hints, and the configuration bus. Its outline is an
L. The bounding box is 390.204 x 780.680 um, and the northeast notch at x
195.102 to 390.204 um and y 390.340 to 780.680 um is left out of it, which
leaves 228,468 um2. The scheduler fills the notch, so the vector-table port
is on the notch edges next to it. The outline lies inside the one that the
RTL freeze fixed (391.104 x 782.840 um, notch from x 195.552 um and y
391.420 um), because the slice came out 118.044 x 154.170 um, smaller than
the freeze's 118.368 x 154.710 um. The sizes are derived in the *Top-level
floorplan*, section Outline at RTL freeze. The ports, their timing and the
outcome at each of them are given in the *Restharrow-HAT interface
specification*.

The figures below come from the layouts of run *release-1.4* (the top of
commit ``e51d9f0`` with the slice of release 1.2), and from the runs named
beside them. The block is not signed off: it counts as signed off only
while the sign-off command gives ``SIGNOFF PASS`` at both levels and every
own check of ``make signoff`` passes, and ``make correlation`` fails on
that layout (head 6's ``port_valid`` reads 32.1 ps better in the flow than
on sign-off's extraction, over the route margin of 27 ps). The sign-off
command gave ``SIGNOFF PASS`` at both levels (slice 28 checks, top 29). ``signoff/pending`` lists each miss with its
figure.

Outline and pins
================

Every signal pin lies on an edge of the L, on the layers below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Place (um)
   * - ``head0`` to ``head3``
     - west
     - M4, M6
     - y 357.7 to 406.8, the four heads interleaved
   * - ``head4``, ``head5``
     - south
     - M5, M7
     - x 126.3 to 132.8, in the channel between the first two slice columns
   * - ``head6``, ``head7``
     - south
     - M5, M7
     - x 254.4 to 260.0, in the channel between the second and third columns
   * - ``table_req_*``, ``table_req_ready``
     - notch south edge, y 390.340
     - M5
     - x 196.1 to 239.2, every third track from the inner corner east
   * - ``clk``, ``rst_n``, ``table_rsp_*``, ``table_rsp_ready``
     - notch west edge, x 195.102
     - M4
     - y 391.4 to 429.8, ``clk`` first from the inner corner north
   * - ``hint_*``, ``s_axi_*``
     - north
     - M5, M7
     - x 136.1 to 192.8, above the branch
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - M5, M7 (``scan_en`` on M7)
     - x 8.1 to 126.1, above the north slices

The notch pins stand 0.1 um inside the notch edges, because the router
counts the notch as an obstruction. Connect them from the notch side on
their own layer, with a wire that crosses the edge. The scheduler's pins
should face them, so that the port's wires stay short enough for its 260 ps
budget.

The block keeps its cells and rows 7.5 um inside every edge of the L, and
its supply straps at least 7.2 um inside the four outer edges. Along the
notch's two edges the straps come closer, to within 0.1 um of its west
edge on M5 and M6 and within 0.6 um of its south edge on M5 to M7.
Only the pins, the wires that leave them and the straps reach that close,
so the chip needs no keep-out of its own outside the outline. Inside the
outline the block uses M1 to M9, and the chip must place
no shape there except the wires that meet the pins and its connections to
the M9 supply straps. Note that the block's DRC ran on the block alone, so
the spacing between its edge pins and the chip's shapes is not checked.

Clocks
======

Drive ``s_axi_aclk`` from ``clk`` divided by two outside the block, with the
rising edges of both clocks aligned at the pins. The block times every path
between the two clocks as synchronous and has no synchronizer on its data
paths between them, so the clocks must never drift apart. The table gives
the slack of the worst register paths between the two clocks at each corner
and the skew that they allow at the pins, in ps. It comes from the timer
sessions of the *Slice port budgets* (section Regenerating the tables) on the
top's final database.

.. site legs table: clock pins, run release-1.4 (layout of commit e51d9f0)

======  ================  ===============  ================  ===============  ================  ==================
Corner  clk to AXI setup  clk to AXI hold  AXI to clk setup  AXI to clk hold  AXI pin later by  AXI pin earlier by
======  ================  ===============  ================  ===============  ================  ==================
SS      148.9             105.9            50.6              103.3            50.6              103.3
FF      392.5             51.3             321.5             48.6             51.3              48.6
======  ================  ===============  ================  ===============  ================  ==================

The rising edge of ``s_axi_aclk`` may therefore reach its pin at most
50.6 ps after and at most 48.6 ps before the rising edge of ``clk`` at its
pin. The lag is bounded at SS by setup from the AXI side into ``clk``
(50.6 ps), and at FF by hold from ``clk`` into the AXI side (51.3 ps); the
earlier edge is bounded at FF by hold from the AXI side into ``clk``.

The block's own insertion delay, from each clock pin to the mean clock arrival
at the spine's registers, is below (the flat timing of run *release-1.4*;
TT was not timed there). The registers of both levels see ``clk`` between
462.0 and 511.5 ps at SS and between 286.7 and 332.6 ps at FF. The skew
across both trees and both levels is 49.5 ps at SS and 45.9 ps at FF, against
the 120 ps that the specification allows.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 482.3
     - not timed
     - 305.7
   * - ``s_axi_aclk``
     - 497.5
     - not timed
     - 323.1

The slice's timing view of run *release-1.4* has a minimum period of 732.5
ps at SS, so the top's sign-off leaves 8.2 ps of period margin at the slice
clock pins. The view rests on the register files' typical view (section
What the views rest on).

In scan shift, drive both clocks from one 100 MHz source, and hold
``scan_en`` high. ``scan_en`` also drives SE of every clock gate. Hold
``scan_en`` low in functional mode.

Resets
======

Both resets are active low and asynchronous at the pins, and each passes a
two-stage synchronizer in its own domain. The synchronizers take both edges
of the pin, because the kit's scan flops have no asynchronous reset, so a
reset acts only while its clock runs. The derivation of the lengths below is
given in the *Restharrow-HAT specification*, section Minimum lengths.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles, clock running
     - the spine, every slice and the registers
   * - ``s_axi_aresetn``
     - 16 ``s_axi_aclk`` cycles, clock running
     - the AXI slave

At power-up, start both clocks with both resets low, hold each low for at
least its minimum length of running clock, and release them in any order.
Both resets may also be asserted and released later in any order.

A core reset alone returns the register map to its reset values, invalidates
every cached line without writing it back and drops the records, requests
and hints that had not left the block. The vector table keeps what was last
written to it. If you need the cached counts there, stop the records, write
``CONTROL.FLUSH``, and wait for the end of the flush before you assert
``rst_n``. Note that the last write beats of a flush can still wait at the
table port when ``CONTROL.FLUSH`` reads 0. During a core reset the AXI slave
keeps running, holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low and answers with SLVERR an access that the reset
interrupts.

An AXI reset alone returns the slave to idle and drops an access in progress
without a response. The core domain carries on unchanged.

Reset the table port's neighbour with ``rst_n``, so that no response to a
request from before a core reset arrives after it. The block reuses its tags
after a reset, and a late response would otherwise merge into a new line. As a
second guard, a response whose tag is not outstanding is dropped and counted
in ``STALE_RESPONSES``.

Each reset pin meets a port buffer beside the pin, as every signal port
does, and its wire to the synchronizers is bounded to 370 ps.

Vector-table port and the DRAM scheduler
========================================

The neighbour in the notch serves the port, and the port's budget is 260 ps
of input and output delay on both channels. The block's outputs are timed
into 4 fF and its inputs from a BUFx4 driver.

``table_req_line`` is the line number. A line holds the eight 64-bit entries
of eight consecutive pages, 64 bytes in all, and the neighbour maps it into
the vector table by adding the table's base address, which the block does not
know. Every request beat is complete in itself.

* A fill read (``table_req_write`` low) is answered with two response beats
  carrying the read's tag, beat 0 with offsets 0 to 3 and beat 1 with offsets
  4 to 7. The beats may come in either order and between the beats of other
  reads.
* A write (``table_req_write`` high) carries one half line, chosen by
  ``table_req_beat``, and gets no response. Never answer a write, because its
  tag can equal the tag of an outstanding read.

The block relies on one ordering rule at this port (finding C3 of the
*Restharrow-HAT design review*). A read must return every write to its line
that the port accepted earlier. The block sends a line's writeback before any
later fill read of that line, but the order at the port is not enough if the
scheduler can let a read overtake an older write to the same line inside it.
A re-fill would then read stale entries, and the counts of the writeback
would be lost when the line is next written back. This rule must be agreed
with the DRAM scheduler's design, and it has not been agreed yet.

The block takes response beats in every cycle outside reset. At the
workload's rate the request channel is about 75% busy and the response
channel carries 0.5 beats per cycle.

Heads
=====

A head must hold a record while ``headK_ready`` is low. Records of one head to
one page keep their order through the block. Records of one head to pages in
different slices may be reordered, and the order between heads is free.

Each slice takes one record per cycle as long as its pending lines last, which
holds with one line miss in 32 records and a 200-cycle table round trip. The
hint port sets a second condition on that rate. It carries one hint per cycle
for all eight slices together, so one record per cycle per slice holds only
while class changes stay below one in eight records. At a higher rate of class
changes the hint queues fill, the slices hold their records, and the heads
see ``headK_ready`` low. The workload keeps class changes below one in 16
records.

The head ports have a budget of 330 ps, which every head port meets at the
top's sign-off (run *release-1.4*): the south head legs carry three times
the spacing of their neighbours (run record *top-south-legs*).

Placement engine
================

The hint port has a budget of 370 ps of output delay on ``hint_valid`` and
``hint_data`` and 370 ps of input delay on ``hint_ready``. You may hold
``hint_ready`` low for any time. No hint is lost, but the records stall once
the block's hint queues and pending lines are used up, and a flush can stall
until hints are taken again.

Configuration bus
=================

The AXI4-Lite port has a budget of 810 ps against ``s_axi_aclk`` on every
input and output. It holds one write address, one write data and one read
address and runs one access at a time, a write first when its address and
data are both there, so reads can be taken and answered while a write waits
for its address or data. While the core domain is in
reset it holds its readies low, and it answers an access that a core reset
interrupts with SLVERR. Software that writes ``TENANT_ENABLE`` can rely on
every record accepted after the write's B response being filtered by the new
value.

Power
=====

The block's supply pins are the straps of its M9 mesh. The top's cells get
M1 and M2 rails and M5 and M6 straps, M7 straps of 0.544 um at an 8.64 um
pitch cover the spine, the branch and every slice, where they join the
slice's M6 supply straps, and an M8 and M9 mesh of 1.6 um straps covers
the die, M8 at a 10.8 um pitch and M9 at 21.6 um. The M9 straps run north
and south.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Centres (um)
   * - ``VDD``
     - 17
     - x = 22.306 + 21.6 k, k = 0 to 16
   * - ``VSS``
     - 18
     - x = 11.506 + 21.6 k, k = 0 to 17

Every strap starts at y 7.55 um. Those west of x 185 um run to y 775.18 um,
and the others end at y 390.42 um, under the notch. Connect the chip's bumps
or upper grid to every strap. The drop figures below treat each strap as an
ideal supply along its whole length, so they hold only for a chip grid that
contacts every strap at short intervals.

The static drop is shared out as 1.0% of the supply inside the slice and
2.0% at the top, 3% in all, because the drops of the two levels add. The
sign-off runs analysed it at 0.7 V with each level's power on its workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - slice
     - 1.0%
     - 0.77% (5.38 mV)
     - 0.84% (5.90 mV)
     - *release-1.4*
   * - top
     - 2.0%
     - 1.44% (10.0 mV)
     - 1.29% (9.0 mV)
     - *release-1.4*

The top's analysis counts each slice instance at the power of the slice's
own run (108.5 mW) and puts it on the grid at the slice's centre, so the
top's figure holds the slices' current through the top's M7 to M9 grid.
Its worst node is at the centre of ``u_slice_7``.

The power on the workload at TT, from each level's own sign-off run:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Of it in the register files
   * - slice (one of eight), slice bench workload
     - 108.5 mW
     - 84.7 mW
   * - top, top bench workload, the slices at their own run's power
     - 887.2 mW
     - 867.6 mW in the eight slices

The top's own cells take 19.6 mW of it. The figure is an estimate made of
two runs, the slice's and the top's, not a measurement of the assembled
design on one workload.

The requirements assume 2 mW for each of the 72 register files, since the
macros have no characterized power. The sign-off adds those 2 mW to the
7.4 mW that each file's typical-only view gives on the workload, so the
slice's power and its drop rest on 9.4 mW for each register file. Both
figures are estimates.

Scan
====

Every flop is a scan flop, and no chain mixes clocks. The chains of slice k
are on ``scan_in[4k+c]`` and ``scan_out[4k+c]`` for chain c. Every stage is
a flop with only an inverted output, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Length
     - Clock
   * - 0 to 31
     - four in each slice
     - 3,001, inverting
     - ``clk``
   * - 32 to 35
     - the top's own
     - 4,070
     - ``clk``
   * - 36
     - the top's own
     - 163, inverting
     - ``s_axi_aclk``

The 37 chains hold 112,475 flops, and the scan shift simulation passed every
chain on the final netlists (run *release-1.4*). ``scan_en`` is one pin that
drives SE of every scan flop and clock gate. Shift at 100 MHz. In the shift
mode the scan ports have 330 ps of input and output delay against the shift
clock. ``scan_en`` reaches every slice pin and spine region through a
buffer tree built by the flow and kept as built, and its nets meet the slew
limit with ``scan_en`` free in both modes (run record
*top-scan-enable-ports*; sign-off's electrical check of *release-1.4*
finds no pin over its limit, the slices' ``scan_en`` pins among them).

What the views rest on
======================

The register files have a typical view only, at 0.7 V and 25 C: 218 ps from
``rclk`` to ``rdata_out`` at any load, and 50 ps of setup and 50 ps of hold
at every input. The slice's constraints derate their delays by 0.90 early
and 1.10 late and leave their checks at the typical values, while the
kit's standard cells are about 1.3 to 1.6 times as slow at SS as at TT and
0.7 to 0.8 times as fast at FF (BUFx4 in RVT: 1.45 and 0.74). Every figure
that rests on the register files is therefore an estimate: the slice's
setup and hold, the slice's timing views that the top is timed with and
their minimum period, the flat timing through the slices, the slice's
power and its static drop.

The memory that takes the register files' place must meet the bounds
below, which are what the slack of the released slice allows (``make
register-files`` on the slice's layout of run *release-1.3*, which release
1.4 keeps byte for byte, the worst of both
modes). At a clock to output of 1.3 to 1.6 times the typical 218 ps at SS,
the slice would miss setup by about 30 to 95 ps, so these bounds are
requirements on the memory, not margins that the kit's spread is known to
keep.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Bound
     - Timed with
     - Binding path
   * - clock to output
     - SS
     - at most 252.5 ps
     - 239.8 ps
     - ``g_macro[0].u_entry_ram.u_macro/rdata_out[49]`` to a merge register
   * - setup
     - SS
     - at most 92.2 ps
     - 50.0 ps
     - a flush state register to ``g_macro[2].u_entry_ram.u_macro/raddr_in[1]``
   * - hold
     - FF
     - at most 71.3 ps
     - 50.0 ps
     - a write buffer register to ``g_macro[0].u_entry_ram.u_macro/wdata_in[5]``
   * - clock to output
     - FF
     - at least 1.0 ps
     - 196.2 ps
     - ``g_macro[0].u_entry_ram.u_macro/rdata_out[9]`` to a request queue register

Not yet measured
================

* The power of the assembled design on one workload.
* The arrival of ``scan_en`` at the slices, which the modes' case analysis
  leaves untimed.
* Spacing between the block's edge and the chip's shapes.
* The order rule of the vector-table port inside the scheduler.
