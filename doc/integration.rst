================================
Restharrow-HAT integration notes
================================

Restharrow-HAT sits between the eight heads of the memory expander, the DRAM
controller's scheduler, which serves its vector-table port, the placement
engine, which takes its hints, and the configuration bus. Its outline is an L
whose northeast notch holds the scheduler, so the vector-table ports are on
the notch edges next to it. From the first layouts the L is 389.3 x 779.6 um,
with the notch at x 194.652 to 389.304 um and y 389.8 to 779.6 um, as derived
in the *Top-level floorplan*, section Outline. The heads connect on the west
and south edges, and the hint, AXI4-Lite and scan ports on the north edge. The
ports, their timing and the outcomes at each of them are given in the
*Restharrow-HAT interface specification*.

Clocks
======

Drive ``s_axi_aclk`` from ``clk`` divided by two outside the block, with the
rising edges of both clocks aligned at the pins. The block times every path
between the two clocks as synchronous and has no synchronizer on its data
paths between them, so the clocks must never drift apart. The skew across
both clock trees and both levels of the hierarchy is at most 120 ps, and the
top balances the slices' insertion delay and both clock roots to meet it.

In scan shift, both clocks run at 100 MHz, and ``scan_en`` also drives SE of
every clock gate. Hold ``scan_en`` low in functional mode.

Resets
======

Both resets are asynchronous at the pins and active low, and they can be
asserted and released in any order. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``s_axi_aresetn`` low for at least 16 ``s_axi_aclk``
cycles, with the clock running. The derivation of these lengths is given in
the *Restharrow-HAT specification*, section Minimum lengths.

A core reset loses the counts cached in the slices that have not been written
back. If you need them in the vector table, stop the records, write
``CONTROL.FLUSH``, and wait for the end of the flush before you assert
``rst_n``. Note that the last write beats of a flush can still wait at the
table port when ``CONTROL.FLUSH`` reads 0. The *Restharrow-HAT interface
specification*, section Where requests meet, says when the table holds every
count.

Reset the table port's neighbour with ``rst_n``, so that no response to a
request from before a core reset arrives after it. The block reuses its tags
after a reset, and a late response would otherwise merge into a new line. As a
second guard, a response whose tag is not outstanding is dropped and counted
in ``STALE_RESPONSES``.

Vector-table port and the DRAM scheduler
========================================

The neighbour is adjacent to the notch edges, and the port's budget is
260 ps of input and output delay on both channels.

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

The block relies on one ordering rule at this port. A read must return every
write to its line that the port accepted earlier, and this must be agreed with
the DRAM scheduler's design. The block sends a line's writeback before any
later fill read of that line, but the order at the port is not enough if the
scheduler can let a read overtake an older write to the same line inside it.
A re-fill would then read stale entries, and the counts of the writeback would
be lost when the line is next written back.

The block takes response beats in every cycle outside reset. At the
workload's rate the request channel is about 75% busy and the response channel
carries 0.5 beats per cycle.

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
input and output. It accepts one access at a time. While the core domain is in
reset it holds its readies low, and it answers an access that a core reset
interrupts with SLVERR. Software that writes ``TENANT_ENABLE`` can rely on
every record accepted after the write's B response being filtered by the new
value.

Power
=====

The block takes its supply from an M8 and M9 mesh fed by a bump array, with M7
straps over the slices. It is designed for at most 3% static IR drop per rail,
2.0% of it at the top and 1.0% inside the slices, assuming 2 mW for each of the
72 SRAM macros. That figure is an estimate because the macros have no
characterized power.
