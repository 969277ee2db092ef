============================
Restharrow-HAT specification
============================

Restharrow-HAT is the access attribution unit of a pooled eight-head CXL
memory expander. It counts which hosts touch which 4 KB pages of pooled DRAM
and tells the placement engine when a page changes between cold, owned and
shared. Each of the eight heads sends one 50-bit record for every request it
accepts. The top level drops the records of disabled tenants, hashes each
page to one of eight attribution slices and passes the record through an 8x8
crossbar. A slice is a two-way cache of the vector table, which holds one
64-bit entry for every page in pooled DRAM. The slices share one tagged
vector-table port for fills and dirty writebacks, and their class-change hints
are merged into one stream for the placement engine.

The block is built on ASAP7 for a 1.35 GHz core clock. It contains eight
copies of one hardened slice (``attribution_slice``, estimated at 36,000 cells
and nine SRAM macros each) and a top level (``restharrow_hat``, estimated at
28,000 cells), about 316,000 placed cells and 72 macros in all. Cell counts,
outline sizes and the macros' clock-to-output time are estimates until the
first synthesis, and the macros have only a typical view.

The ports, the register map and every outcome that you can observe when
requests meet are given in the *Restharrow-HAT interface specification*. What
the surrounding blocks must do is given in the *Restharrow-HAT integration
notes*.

Names and limits
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name or value
   * - Top module and level
     - ``restharrow_hat``
   * - Slice module and level
     - ``attribution_slice``, instances ``u_slice_0`` to ``u_slice_7``
       (slice k serves hash k)
   * - Core clock
     - ``clk``, 740.7 ps (1.35 GHz)
   * - Configuration clock
     - ``s_axi_aclk``, 1481.4 ps, ``clk`` divided by two outside the block
   * - Resets
     - ``rst_n`` (core) and ``s_axi_aresetn`` (configuration), both
       asynchronous at the pins and active low
   * - Modes
     - ``func``, and ``shift`` (scan shift at 100 MHz on both clocks)
   * - Sizing parameter
     - ``PENDING_LINES`` of the slice, 4 to 16, planned 8
   * - Sustained rate
     - at least 0.98 records per cycle per slice in the workload run
   * - Hint latency
     - at most 14 cycles for an uncontended hit, far slice included
       (13 planned)

Records and entries
===================

Records
-------

A head record has 50 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Content
   * - page
     - [49:14]
     - 4 KB page number, 36 bits
   * - host
     - [13:10]
     - requesting host, 0 to 15
   * - tenant
     - [9:2]
     - tenant, 0 to 255, looked up in the tenant-enable table
   * - op
     - [1:0]
     - operation, see below

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - op
     - Name
     - Effect
   * - 0
     - read
     - counts one access to the page
   * - 1
     - write
     - counts one access to the page
   * - 2
     - clear
     - sets the page's entry to cold
   * - 3
     - none
     - dropped at the head ingress and counted in ``DROPPED_OP``

The tenant check comes first. A record of a disabled tenant is dropped and
counted in ``DROPPED_TENANT`` whatever its op, so an op 3 record of a disabled
tenant is counted only there.

The slice never reads the tenant, so the record that the crossbar delivers to
a slice has 42 bits: page in ``rec_data[41:6]``, host in ``rec_data[5:2]`` and
op in ``rec_data[1:0]``. This is ``record[49:10]`` followed by
``record[1:0]``. An op 3 record never reaches a slice.

Lines, slices, sets and tags
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Item
     - Definition
   * - line
     - ``page[35:3]``, 33 bits. A line covers eight pages and is one
       512-bit block of the vector table.
   * - offset
     - ``page[2:0]``, selects the entry macro and the page's place in a beat
   * - slice
     - XOR of the eleven 3-bit groups of the line,
       ``line[2:0] ^ line[5:3] ^ ... ^ line[32:30]``
   * - set
     - ``line[5:0]``, 64 sets
   * - tag
     - ``line[32:6]``, 27 bits
   * - beat
     - ``offset[2]``. Beat 0 carries offsets 0 to 3 and beat 1 offsets 4 to
       7, with offset ``4*beat + i`` at ``data[64*i+63 : 64*i]``.

For example, page ``36'h0_0001_2345`` lies in line ``33'h2468`` at offset 5.
Its slice is 4, its set is 40, its tag is ``27'h91``, and it travels in beat 1
at ``data[127:64]``.

Entries
-------

An entry has 64 bits and takes one of two forms, chosen by bit 63.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Form
     - Bit 63
     - Fields
   * - slot form
     - 0
     - Four slots. Slot i (0 to 3) occupies ``[15*i+14 : 15*i]``, with the
       host in ``[15*i+14 : 15*i+11]`` and an 11-bit count in
       ``[15*i+10 : 15*i]``. Bits 62 to 60 are zero.
   * - folded form
     - 1
     - Host bitmap in ``[15:0]`` and a 24-bit saturating total in
       ``[39:16]``. Bits 62 to 40 are zero.

A slot whose count is zero is empty, and an empty slot is all zero. An
entry with every slot empty is cold. For example, host 3 with five accesses in
slot 0 is ``64'h0000_0000_0000_1805``, and a folded entry for hosts 0 to 4
with a total of 2151 is ``64'h8000_0000_0867_001F``.

A pending line holds a delta for each of its pages. A delta has the entry
format, with bit 62 set when a clear has been applied to the page since the
miss. Bit 62 is zero in every entry of the vector table and in every entry
that a slice caches.

Classes and hints
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Code
     - Class
     - Entry
   * - 0
     - cold
     - slot form, every slot empty
   * - 1
     - owned
     - slot form, exactly one slot in use
   * - 2
     - shared
     - slot form with two or more slots in use, or folded form
   * - 3
     - unused
     -

A hint is raised when a page's class changes. It has 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - Field
     - Bits
     - Content
   * - page
     - [63:28]
     - page number, 36 bits
   * - old class
     - [27:26]
     - class before the change
   * - new class
     - [25:24]
     - class after the change
   * - host
     - [23:20]
     - owning host when the new class is owned, else 0
   * - total
     - [19:0]
     - access total of the new entry (sum of the counts, or the folded
       total), saturated at 2^20 - 1

Entry rules
===========

Update
------

A counted access (op 0 or 1) from host h changes an entry E as follows. The
first rule that applies is used.

1. E is folded. Set bit h of the bitmap, and add one to the total, saturating
   at 2^24 - 1.
2. A slot in use holds host h. Add one to the count of the lowest such slot,
   saturating at 2047.
3. A slot is empty. The lowest empty slot becomes {h, 1}.
4. Otherwise E folds. The bitmap becomes the four slot hosts and h, and the
   total becomes the sum of the four counts plus one. This sum is at most 8189,
   so it cannot saturate.

Clear
-----

A clear (op 2) sets a cached entry, or a delta whose beat has already merged,
to zero. It sets a delta whose beat has not merged yet to
``64'h4000_0000_0000_0000``, which is empty with bit 62 set. Later accesses
update that delta by the update rule and keep bit 62.

Merge
-----

When a fill beat returns, each of its four deltas D is merged with the entry F
that the beat carries for the same page. The result R is an absolute entry
with bits 62 to 60 zero, and it replaces the delta.

* D has bit 62 set. R is D with bit 62 cleared, and F is dropped.
* D is folded. R is folded. Its bitmap is the bitmap of F (or the hosts of F's
  slots in use) ORed with D's bitmap. Its total is F's total (or the sum of
  F's counts) plus D's total, saturating at 2^24 - 1.
* D is in slot form and empty. R is F.
* D is in slot form. R starts as F, and each slot {h, c} of D in use is
  applied to R in slot order 0 to 3.

  * R is folded. Set bit h of the bitmap and add c to the total, saturating
    at 2^24 - 1.
  * A slot of R in use holds host h. Its count becomes c plus its count,
    saturating at 2047.
  * R has an empty slot. The lowest empty slot becomes {h, c}.
  * Otherwise R folds. The bitmap becomes R's four hosts and h, and the total
    becomes the sum of R's four counts plus c.

Merge and record order
----------------------

A merge gives the same hosts, the same slot counts and the same class as
applying the records one by one. Once a count has saturated, however, a folded
total depends on when the fill returned. For example, with F = {A: 2047} in the
table, 100 more accesses from A while the line is pending, and then one access
each from B, C, D and E, applying the records one by one gives a total of 2051
and the merge gives 2151.

For each page, let n_h be the number of counted accesses of host h since the
last clear, and let n be their sum. Then every entry that the block writes or
caches satisfies these rules, and a check of entries or hints should use them.
They hold between core resets, since a core reset loses the counts that were
cached and not yet written back.

* In slot form, the slots in use hold exactly the hosts with n_h > 0, and the
  count of host h is min(n_h, 2047).
* In folded form, the bitmap holds exactly the hosts with n_h > 0, and the
  total T satisfies the bounds

  sum over h of min(n_h, 2047)  <=  T  <=  min(n, 2^24 - 1).

* The total in a hint is T saturated at 2^20 - 1, so it satisfies the same
  bounds after that saturation.

The total of applying the records one by one lies within the same bounds. It
is commonly a lower bound of T too, but not always. With F = {A: 2000, B: 1,
C: 1, D: 1} and, while the line is pending, 50 accesses from A, one from E and
50 more from A, one by one gives 2101 and the merge gives 2051. You should
therefore check against the bounds above and not against the one-by-one total.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``head_ingress`` (8)
     - Skid buffer at the head port, tenant lookup in the 256-bit enable
       table, op check, slice hash, and a two-entry queue for each slice.
       These virtual output queues keep a record for a busy slice from
       blocking records for idle ones.
   * - ``record_crossbar``
     - For each slice, one round-robin arbiter and one 8:1 record mux over the
       heads that hold a record for it.
   * - ``table_port``
     - A request arbiter in the spine beside each slice column, then
       round-robin over the three columns onto the table request channel.
       Responses are steered by tag to the three column fill registers, and
       responses whose tag is not outstanding are dropped and counted.
   * - ``hint_merge``
     - A two-entry hint FIFO for each slice, served round-robin onto the
       hint port.
   * - ``config_axi``
     - AXI4-Lite slave on ``s_axi_aclk``
   * - ``config_registers``
     - tenant enables, flush control, status and counters on ``clk``
   * - wrappers
     - ``reset_sync``, ``bit_sync``, ``clock_gate`` (an ICG with SE on
       ``scan_en``), ``tag_ram`` and ``entry_ram``

The columns of the table port are column 0 (slices 0, 1, 2 and 3, west),
column 1 (slices 4 and 5) and column 2 (slices 6 and 7).

Every interface between the spine and a slice is registered at the slice pin
and again in the spine. Records, table requests and hints that cross it are
sent against credits, so no ready signal travels back combinationally. The
spine holds six record credits for each slice, one for each place in the
slice's input queue. Each slice holds two request credits and two hint
credits, one for each place in its request FIFO and its hint FIFO in the
spine. Fill responses need no credit, because a slice takes one response beat
in every cycle.

Slice pipeline
==============

A slice takes one record per cycle through six stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Record register. The set goes to the tag macro, and the line is
       searched in the pending-line CAM.
   * - S1
     - The tag word arrives (218 ps after the clock, an estimate from the
       macro's typical view). Both ways are compared, the CAM result is taken,
       and the record is classed as a hit, a pending hit or a miss. A miss
       takes a pending line and reserves a way.
   * - S2
     - A hit reads its entry macro at {set, way}. A pending hit reads its
       delta. A miss with a dirty victim reads all eight entry macros at the
       victim's index, which its own record leaves free.
   * - S3
     - The entry or delta is captured, with forwarding from S4, S5 and a beat
       merge.
   * - S4
     - The update or clear is applied, and the classes before and after are
       formed.
   * - S5
     - The result is written and a hint is raised if one is due. S5 is also
       the slice's hint output register.

The slice's input queue holds records only while S0 waits, so it adds no
cycle when it is empty.

Classing a record in S1
-----------------------

* A record is a hit when a valid way holds its tag. A valid tag wins over a
  CAM match, which can still be present for a line that has completed but whose
  pending index is not free yet.
* A record is a pending hit when no valid way holds its tag and its line is
  pending. The line is pending when the CAM matched in S0, or when the line
  equals the one that the record now in S2 allocated in the previous cycle.
  The second comparison covers the cycle in which the CAM cannot yet see the
  new allocation, so two records to one missing line never allocate twice
  (finding R1). The record takes that pending index.
* Otherwise the record is a miss. It takes a free pending index and reserves a
  way of its set that is not reserved. An invalid way is taken first, else the
  least recently used one. The miss writes its tag into the tag macro and
  clears the way's valid bit.

A hit or a new allocation makes its way the most recently used one. A hit
sets the dirty bit of its way in S1. Setting it this early lets a miss in the
next cycle that evicts the way see it dirty, although the hit writes the macro
only in S5.

Where S5 writes
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Record classed in S1 as
     - State of its line when it is in S5
     - S5 writes to
   * - hit
     - valid
     - entry macro at {set, way}
   * - pending hit or miss
     - pending, not complete
     - delta
   * - pending hit
     - complete, pending index not free yet
     - delta and entry macro at {set, way}

The last row is the rule C1. Two pending hits X1 and X2 on one page can
straddle a completion, with X1 reaching S5 after it and X2 capturing the delta
later. Because X1 also writes the delta, X2 finds X1's count there.

Forwarding
----------

S3 takes the newest value of the page that it captures. It forwards from S4
and from S5 when their record is for the same page (line and offset), whether
the older record reads and writes the delta or the macro. A beat merge counts
as an older write to its four deltas. It reads them with forwarding from S5,
and records for those pages in S3 and S4 take the merged value (finding R2).

When a miss reads the eight entries of a dirty victim in S2, S3 applies the
same forwarding to those entries, matched on {set, way} and offset. Hits to the
victim that are in S3 and S4 when the miss is in S2 therefore reach the
writeback. A hit that is in S5 in that cycle is forwarded by the macro wrapper.

Hints from S5
-------------

S5 raises a hint when the classes formed in S4 differ and the entry is
absolute, that is, when the record is a hit or a pending hit on a page whose
beat has merged. A pending hit on a delta whose beat has not merged raises no
hint, since the delta's class says nothing about the page (finding R15). The
merge raises the hint for such pages instead.

While a page's merge hint has not left the slice, a class change in S5 on that
page raises no hint of its own. It replaces the new class, host and total of
the waiting merge hint, and the merge hint is dropped when its new class then
equals its old class (rule C4). A later hint of a page therefore never
overtakes its merge hint. Merge hints leave through the hint output in the
cycles in which S5 has none to send.

Note that a page whose owner changes within one pending window (for example a
clear followed by an access from another host) stays owned, so no hint is
raised and the placement engine keeps the old owner.

Stalls
------

The record stream waits only in these cases.

* A miss waits in S1 while no pending line is free, while both ways of its
  set are reserved, or while the request queue has no room for its fill read
  and, with a dirty victim, the two writeback beats.
* S5 waits while it holds a hint and the slice has no hint credit.
* S0 takes no record during a flush.

A waiting stage holds the stages behind it, and the stages ahead of it run on.
The stream never waits for a fill or an eviction otherwise.

Memories
========

Each slice has nine macros, all behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Wrapper
     - Macro
     - Use
   * - ``tag_ram``
     - ``fakeregfile_64x64``
     - One word per set. Way 0's tag is in bits [26:0], way 1's tag in
       [53:27], and bits [63:54] are zero. A miss writes one way under the
       write mask.
   * - ``entry_ram`` (8)
     - ``fakeregfile_128x64``
     - One macro per offset, 128 entries at index {set, way}, so a line is
       written in one cycle.

Both macros have a registered read with an estimated 218 ps clock-to-output,
and one write port. Both macro clocks are tied to ``clk``. When one address is
read and written in the same cycle, the macro returns the old word, so the
wrapper forwards the written word (or, in ``tag_ram``, the written bits) to the
read.

Valid, reserved, dirty and LRU bits are flops, so only a miss writes the tag
macro. A way can be valid and reserved at once while its completed line waits
for its pending index to be freed.

Each entry macro has a one-entry write buffer. A completion write that meets an
S5 write to the same macro waits in the buffer and is written in the next cycle
in which S5 does not write that macro. S2 reads through the buffer. An S5 write
to the buffered address replaces the buffered entry, so the buffer never
writes stale data over a newer write (finding R3). A line completes only in a
cycle in which each of its eight entries can go to its macro or into an empty
buffer.

Pending lines
=============

A pending line holds the line address for the CAM, the reserved way, eight
deltas (512 bits), the fetched class of each page, the state of its two beats
and of its merge hints. A slice has ``PENDING_LINES`` of them, indexed 0 to
``PENDING_LINES - 1``.

Life cycle
----------

Allocation
   A miss in S1 takes a free index, enters its line in the CAM, reserves a
   way, and starts with eight empty deltas. Its fill read and, with a dirty
   victim, the victim's two writeback beats enter the request queue. The
   miss's own record then updates its delta like a pending hit.

Pending hits
   Records that find the line pending update its deltas in S5 and raise no
   hints. A clear sets bit 62 of the delta, so the merge later drops the
   fetched entry (finding R4).

Beat merge
   The two beats can return in either order. When a beat arrives, its four
   deltas are merged with the four entries it carries, and the fetched class
   of each page is kept. From then on those deltas hold absolute entries. A
   merge hint is prepared for each page whose merged class differs from its
   fetched class.

Completion
   When both beats have merged, the eight entries (with the S5 write of that
   cycle) are written to the eight entry macros at {set, way}, and the way
   becomes valid and dirty. The way stays reserved, so it can be neither
   evicted nor invalidated by a flush until the index is freed (rule C2).
   Hits on it are allowed.

Draining
   Records classed as pending hits before the completion still reach S5 and
   write both the delta and the macro (rule C1). Class changes on pages with a
   waiting merge hint update that hint (rule C4).

Release
   The index is freed when every record classed as a pending hit on it has
   left S5 and every merge hint of the line has left the slice or been dropped.
   The CAM entry and the reservation are cleared, and the line is then an
   ordinary valid and dirty line. Because a line is freed only after its merge
   hints have left, a stalled hint port turns into a shortage of pending lines
   and stalls records, and no hint is lost (finding R8).

Number of pending lines
-----------------------

A pending line is held for about 215 cycles: the 200-cycle round trip of the
vector table, measured at the pins, and about 15 cycles inside the block (the
request's way out, the response's way in, and the drain after completion). At
one record per cycle and one line miss in 32 records, a slice allocates a line
every 32 cycles, so 215 / 32 = 6.7 lines are in use on average. Eight lines
cover that with 1.3 lines of margin for misses that come closer together than
the average. The planned value of ``PENDING_LINES`` is therefore 8.

With four lines, a slice sustains 4 x 32 / 215 = 0.60 records per cycle. The
figure of 0.64 in the requirements counts 200 cycles of occupancy
(4 x 32 / 200) and leaves out the 15 cycles inside the block (finding R12).
The derivation assumes misses spread as evenly as in the workload. Misses that
cluster more tightly need more lines for the same rate.

Table requests
==============

Each slice has one request queue, and its requests leave the block in queue
order. Requests enter the queue in the order of the misses that cause them. A
miss's writeback beats (beat 0, then beat 1) enter ahead of its fill read, and
every request of an earlier miss enters ahead of those of a later one. A
record that re-fetches a line evicted by the miss just ahead of it therefore
cannot send its fill read before the writeback of that line.

Every request beat is complete in itself, either a fill read of a line or a
write of one half line (four entries) chosen by ``table_req_beat``. A reset
between two writeback beats therefore leaves no partial burst at the
neighbour (finding R7). The table tag is {slice, pending index}. A fill read
carries the index of its pending line. A writeback beat carries the index of
the miss that evicted the line, or index 0 during a flush, and gets no
response.

Each slice column has a request arbiter in the spine, and the table port
serves the three columns round-robin. Neither reorders the requests of one
slice. At the workload's rate the eight slices send 0.25 fill reads and 0.5
writeback beats per cycle, which keeps the request channel 75% busy, and the
fills return 0.5 response beats per cycle.

A response beat whose tag is not outstanding, or whose beat has already been
received, is dropped in the spine and counted in ``STALE_RESPONSES``. The
slice also ignores a beat for an index that does not wait for it.

Flush
=====

A write of 1 to ``CONTROL.FLUSH`` sends a one-cycle ``flush_start`` to every
slice. Each slice then stops taking records into S0, lets the records past S0
complete, waits until its pending lines have completed and been released,
writes back every dirty line (two write beats each) and invalidates every
line. It then pulses ``flush_done`` once. ``CONTROL.FLUSH`` reads 1 until every
slice has reported done, and the slices then take records again. A flush
raises no hints, but it needs the hint port, because pending lines are
released only after their merge hints have left.

Hints
=====

Each slice's hints enter its two-entry FIFO in ``hint_merge``, and the FIFOs
are served round-robin onto the hint port.

Hint rate
---------

The hint port carries one hint per cycle for all eight slices together. The
rate of one record per cycle per slice therefore holds only while class
changes stay below one in eight records. Above that rate the hint FIFOs fill,
S5 waits for credits and the record rate drops to what the hint port allows.
The workload keeps class changes below one in 16 records (finding R14).

Hint latency
------------

The latency is counted from the edge that transfers a record at a head port to
the edge that transfers its hint at the hint port, for a hit that changes the
class, with ``hint_ready`` held high and no other record or hint in the way.
The count is the same for every slice, the far ones included.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded at that edge
   * - 0
     - head register (the record is transferred)
   * - 1
     - head queue of the slice
   * - 2
     - crossbar output register
   * - 3
     - spine register at the slice
   * - 4 to 9
     - S0 to S5 (S5 is the slice's hint register)
   * - 10
     - spine register at the slice
   * - 11
     - hint FIFO
   * - 12
     - hint port register
   * - 13
     - the hint is transferred

The planned latency is 13 cycles against the limit of 14. An earlier count gave
the slice a separate hint register after S5, which made 14 and left no margin
(finding R11).

Floorplan
=========

The outline is an L, because the DRAM controller's scheduler fills a notch of
a quarter of the bounding box at the northeast corner. The bounding box is
about 324 x 668 um, and the notch covers x 162 to 324 and y 334 to 668. All
coordinates and sizes below are estimates that follow from the slice outline
of 96 x 126 um at 62% utilization, 10 um channels and 8 um edge margins.

::

    y=668 +-----------------+-----+
          |   north strip   |     |
          |  slice 0 (MX)   | Br  |      notch (outside the die)
          |  slice 1 (MX)   |     |      x 162..324, y 334..668
    y=334 +-----------------+-----+----------------------------+
          |  spine: crossbar, table port, hint merge, fills    |
          |  slice 2 (R0)   |  slice 4 (R0)  |  slice 6 (R0)   |
          |  slice 3 (R0)   |  slice 5 (R0)  |  slice 7 (R0)   |
    y=0   +----------------------------------------------------+
         x=0             x=114  x=162                      x=324

Three slice columns fill the width, since 8 + 3 x 96 + 2 x 10 + 8 = 324 um.
The north part holds one column and the branch, since 8 + 96 + 10 + 48 =
162 um. In the south part, two slices, two channels and the margin leave
334 - (8 + 126 + 10 + 126 + 10) = 54 um for the spine.

.. list-table::
   :header-rows: 1
   :widths: 15 20 30 35

   * - Slice
     - Orientation
     - Lower left corner (um)
     - Pin edge faces
   * - 0
     - MX
     - (8, 480)
     - south, over slice 1
   * - 1
     - MX
     - (8, 344)
     - south, the spine
   * - 2
     - R0
     - (8, 144)
     - north, the spine
   * - 3
     - R0
     - (8, 8)
     - north, over slice 2
   * - 4
     - R0
     - (114, 144)
     - north, the spine
   * - 5
     - R0
     - (114, 8)
     - north, over slice 4
   * - 6
     - R0
     - (220, 144)
     - north, the spine
   * - 7
     - R0
     - (220, 8)
     - north, over slice 6

Slices 1 and 2, and slices 0 and 3, are mirrored pairs across the spine,
whose centreline lies at y = 307 um. The north sites of the pairs (4, 5) and
(6, 7) would fall in the branch and the notch, so those pairs stack two deep
south of the spine. The spine runs east and west under the notch (y 280 to
334 um). The branch (Br), 48 um wide at x 114 to 162 um, runs north beside
the notch to the hint and AXI ports. The north strip above slice 0 is about
54 um high.

The inner corner of the L, at (162, 334) um, is its Manhattan centre, so the
table port, the clock root and the crossbar are placed there. The busiest
cross-section of the spine lies west of the inner corner. It carries about
1,300 wires on M2, M4 and M6 once requests are arbitrated per column, against
about 2,100 without, and 54 um holds about 1,800 (finding R10). Dropping the
tenant from the slice record saves 8 wires on each slice's record bus, 64 in
the spine (finding R16). The spine west of the inner corner may grow into the
north strip by moving slices 0 and 1 north, as long as they stay mirrored
across that part's centreline. The fill bus is registered at the port and in
one register bank for each column.

The top reaches a far slice on M7 over the near one, since M7 is vertical and
the slices use M1 to M6. Channels are plain wiring. The south head ports run
up the channels on M7 and M5, and M7 in the channels carries no straps,
because a 280 um run on M3 misses the 330 ps input budget (finding R13).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Port group
     - Edge
     - Place
   * - ``clk``, ``rst_n``
     - notch west edge
     - at the inner corner
   * - heads 0 to 3
     - west
     - at the spine
   * - heads 4 to 7
     - south
     - in the two channels between slice columns
   * - table requests
     - notch south edge
     -
   * - table responses
     - notch west edge
     -
   * - hints, AXI4-Lite
     - north
     - at the top of the branch
   * - scan
     - north
     -

The slice has a single pin edge, its north edge in R0, with 684 signal pins
on M5 and M3. Its SRAMs are placed away from the pin edge with their pins
facing the logic that uses them.

The slice power grid runs on M1 to M6 with M6 straps as its supply pins. The
top adds M7 straps over the slices and an M8 and M9 mesh fed from a bump
array. Static IR drop is held to 3% per rail in total, divided as 1.0% inside
the slice and 2.0% at the top, assuming 2 mW for each macro because the macros
have no characterized power. SLVT cells are held to 32% of all cells.

The 256-bit fill fanout to eight slices and the pending-line CAM search are
expected to be the hardest paths, followed by the tag compare after the
macro's clock-to-output, the crossbar and the unbuffered channel runs from the
south head ports.

Clocking
========

``clk`` clocks every slice and the spine. ``s_axi_aclk`` is ``clk`` divided by
two outside the block, with its rising edges aligned with those of ``clk`` at
the pins, and it clocks only the AXI slave and one scan chain. There is no
asynchronous clock domain. Paths between the two clocks are timed as
synchronous. A path from ``clk`` to ``s_axi_aclk`` can be launched on the
``clk`` edge between two ``s_axi_aclk`` edges, so both directions get one
``clk`` period in the worst case.

The clock root is at the inner corner. Both trees together must meet 120 ps
of skew across both levels, so the top balances the slices' own insertion
delay against its own tree and against the ``s_axi_aclk`` root. Timing uses
22 ps of setup and 8 ps of hold uncertainty, with setup at SS, 0.63 V and
100 C with 5% OCV, and hold also at FF.

Clock gates are ICGs behind ``clock_gate``, with SE on ``scan_en``. In the
``shift`` mode both clocks run at 100 MHz.

Resets
======

``rst_n`` resets the core domain on ``clk`` and ``s_axi_aresetn`` the AXI
slave on ``s_axi_aclk``. Both are asynchronous at the pins. Each is
synchronized by a two-stage ``reset_sync`` in its own domain and then used
synchronously, because the ASAP7 scan flops have no asynchronous reset. Each
domain sees the other domain's synchronized reset through a two-stage
``bit_sync``. The core reset reaches the slices through a register pipeline
of at most three stages, and the core domain counts as in reset until the
reset has left the last slice. While a domain is in reset, no port of that
domain accepts a transfer, and the AXI slave also holds its ready outputs low
while the core domain is in reset, because the registers behind it are on
``clk``. The port-level timing of both resets is given in the *Restharrow-HAT
interface specification*, section Resets at the ports.

Minimum lengths
---------------

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``s_axi_aresetn`` low for
at least 16 ``s_axi_aclk`` cycles. The core reset must last through the
following steps, which can follow one another.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step of the core reset
     - ``clk`` cycles
   * - The two-stage ``reset_sync`` samples the pin, and the pulse's first
       partial cycle can be lost.
     - 1
   * - The reset runs through the pipeline to the slices, and every slice is
       in reset together with the spine for at least one cycle. That cycle
       clears the credit counters, queues and valid flags on both sides of
       every spine interface.
     - 3 + 1
   * - The AXI slave sees the core reset through the two-stage ``bit_sync``
       on ``s_axi_aclk``, after up to three ``s_axi_aclk`` edges.
     - 6
   * - The slave withdraws any access that it has passed to the registers,
       in one ``s_axi_aclk`` cycle, and the withdrawal is registered into
       ``clk``.
     - 2 + 1
   * - Total
     - 14

Sixteen cycles cover these 14 with two cycles of margin. The last two steps
matter because the slave must have given up an access before the registers
leave reset. Otherwise the freshly reset registers could carry out an access
that the slave then answers with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step of the AXI reset
     - ``s_axi_aclk`` cycles
   * - The two-stage ``reset_sync`` samples the pin, and the pulse's first
       partial cycle can be lost.
     - 1
   * - The core side sees the AXI reset through the two-stage ``bit_sync`` on
       ``clk``, after up to three ``clk`` edges.
     - 2
   * - The core side clears its acknowledgement of an access from the slave,
       and the cleared acknowledgement is registered into ``s_axi_aclk``.
     - 1
   * - The slave is in reset for one cycle with the acknowledgement cleared.
     - 1
   * - Total
     - 5

The AXI reset needs only 5 of its 16 cycles. One minimum length for both pins
keeps the rule simple and leaves ample margin.

A core reset alone
------------------

A core reset returns every register of the register map to its reset value,
so all tenants are enabled and every counter reads 0. It invalidates every
line of every slice without writing it back, so dirty counts are lost and the
vector table keeps what was last written to it. It frees every pending line,
forgets every outstanding fill read, and drops the records, requests and hints
that had not left the block. A flush in progress is abandoned. The macros keep
their contents, which are never read before they are written again.

The neighbour at the table port is reset with ``rst_n``, so no response to a
request from before the reset arrives after it. A response that arrives anyway
is dropped and counted as long as its tag is not outstanding again
(finding R6).

The AXI slave keeps running. It holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low, and it answers with SLVERR an access that the core reset
interrupts (finding R9).

An AXI reset alone
------------------

An AXI reset returns the slave to idle. Its ready and valid outputs go low,
and an access in progress is dropped without a response. Such an access may or
may not have taken effect in the registers. The core domain carries on
unchanged. Records, fills, hints and a running flush continue, the registers
keep their values and the counters keep counting.

Reset values
------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Register
     - Reset
     - Reset by
   * - ``ID``
     - ``0x5248_4154``
     - constant
   * - ``CONTROL``, ``STATUS``
     - 0
     - ``rst_n``
   * - counters ``RECORDS`` to ``STALE_RESPONSES``
     - 0
     - ``rst_n``
   * - ``TENANT_ENABLE[0]`` to ``[7]``
     - ``0xFFFF_FFFF``
     - ``rst_n``

The control state of each domain is reset as well. In the core domain this is
the valid, reserved, dirty and LRU bits, the pending lines, the queue
pointers, the valid flags of every pipeline stage and register, and the credit
counters, which start full. In the AXI domain it is the slave's state and its
valid and ready outputs. No data-path flop has a reset. Each one is qualified
by a valid bit or state flop that the reset clears, so its content after
reset is never used before it is written.

Scan
====

Every flop is a scan flop. Each slice has four chains, and the top has four
chains of its own on ``clk`` and one on ``s_axi_aclk``. No chain mixes clocks.
The chains of slice k are on ``scan_in[4k+c]`` and ``scan_out[4k+c]`` for
chain c, the top's ``clk`` chains on bits 32 to 35 and its ``s_axi_aclk``
chain on bit 36.

Protocol models
===============

.. note::

   This section is a placeholder until the protocol models have run.

The protocol is covered by two Murphi models, which ``make model`` runs
outside CI. The message model covers the fill, merge and writeback
messages with tagged responses in any order. The pipeline model follows the
slice pipeline cycle by cycle with its tables, bypasses and stalls. Both run at
the smallest size at which requests collide: two pending lines, one set of two
ways, two pages and two hosts. The models, what they leave out and what they
found are described in ``model/murphi/README.rst``.
