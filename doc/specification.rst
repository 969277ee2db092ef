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
copies of one hardened slice (``attribution_slice``, nine SRAM macros each)
and a top level (``restharrow_hat``), 72 macros in all. The plan estimated
36,000 cells per slice and 28,000 at the top. The first synthesis gave about
51,500 cells per slice at eight pending lines and about 35,500 at the top
(findings R22 and R19 of the *Restharrow-HAT design review*). As built, the
slice has 51,386 synthesized and 63,251 placed cells, and the top 35,436
synthesized and 54,111 placed cells of its own (run *release-1.4*). The
macros have only a typical view, so their clock-to-output time and power
are estimates.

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
     - ``PENDING_LINES`` of the slice, range 4 to 16, set to 8
   * - Sustained rate
     - at least 0.98 records per cycle per slice in the workload run
   * - Hint latency
     - at most 14 cycles for an uncontended hit, far slice included
       (13 planned, 11 as built)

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
* D is in slot form, and F is folded or the hosts in use in F and D are more
  than four together. R is folded. Its bitmap is F's bitmap (or the hosts of
  F's slots in use) ORed with the hosts of D's slots in use. Its total is F's
  total (or the sum of F's counts) plus every count of D, each added in full,
  saturating at 2^24 - 1.
* D is in slot form, and F and D hold at most four hosts together. R starts
  as F, and each slot {h, c} of D in use is applied to R in slot order 0 to 3.

  * A slot of R in use holds host h. Its count becomes c plus its count,
    saturating at 2047.
  * Otherwise the lowest empty slot of R becomes {h, c}.

A host's count therefore saturates at 2047 only while the merged entry keeps
its slot form. The merge lane adds all counts in one sum when it folds,
because saturating each host's sum before the fold would put another adder
and compare in series on the slice's longest path.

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
is commonly a lower bound of T too, but not always. With F = {A: 1, B: 1, C: 1,
D: 1} and, while the line is pending, one access from E and then 3000 from A,
one by one gives 3005, while the delta saturates A at 2047 and the merge gives
2052. With F = {A: 2000, B: 1, C: 1, D: 1} and a delta of {A: 100, E: 1}, the
merge gives 2104 where one by one gives at most 2051 plus the accesses after
the fold. You should therefore check against the bounds above and not against
the one-by-one total.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``head_ingress`` (8)
     - Head port register and a skid register, tenant lookup in the 256-bit
       enable table, op check, slice hash, and a two-entry queue for each
       slice. These queues keep a record for a busy slice from blocking
       records for idle ones.
   * - ``record_crossbar``
     - For each slice, one round-robin arbiter over the heads that hold a
       record for it, an 8:1 record mux and the spine register of the
       slice's record link.
   * - ``table_port``
     - A two-entry request queue for each slice, a request arbiter and
       register beside each slice column, and round-robin over the three
       columns into the port register. Responses are checked against the
       outstanding fill beats and steered by tag to the three column fill
       registers.
   * - ``hint_merge``
     - A two-entry hint queue for each slice, served round-robin into the
       hint port register.
   * - ``config_axi``
     - AXI4-Lite slave on ``s_axi_aclk``
   * - ``config_registers``
     - tenant enables, flush control, status and counters on ``clk``
   * - wrappers
     - ``reset_sync``, ``bit_sync``, ``clock_gate`` (an ICG with SE on
       ``scan_en``), ``tag_ram`` and ``entry_ram``

The columns of the table port are column 0 (slices 0, 1, 2 and 3, west),
column 1 (slices 4 and 5) and column 2 (slices 6 and 7).

Head ingress
------------

The ingress looks up the tenant and checks the op of a record in the cycle
after the record enters the head port register, and a record that waits
there or in the skid register keeps the result of that lookup. Records of
op 3 and records of disabled tenants are dropped there. Every other record goes to the queue
of its slice. When a record waits in the skid register because its slice's
queue is full, the younger record in the port register may pass it if it is
bound for another slice. The order that you can observe is given in the
*Restharrow-HAT interface specification*, section Where requests meet.

Spine and slice links
---------------------

Every interface between the spine and a slice is registered at the slice pin
and again in the spine. Records, table requests and hints that cross it are
sent against credits, so no ready signal travels back combinationally.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Link
     - Credits
     - Held by
   * - records
     - 6
     - the crossbar, one for each record that the slice can hold before S0
   * - table requests
     - 2
     - the slice, one for each place in its request queue in the spine
   * - hints
     - 2
     - the slice, one for each place in its hint queue in the spine

Two request and two hint credits are enough for the rate (finding R19). Fill
responses need no credit, because a slice takes one response beat in every
cycle.

Slice pipeline
==============

A slice takes one record per cycle through six stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - The record pin register. The set goes to the tag macro, and the line
       is searched in the pending-line CAM.
   * - S1
     - The tag word arrives (218 ps after the clock, an estimate from the
       macro's typical view). Both ways are compared, the CAM result is taken,
       and the record is classed as a hit, a pending hit or a miss. A miss
       takes a pending line and reserves a way.
   * - S2
     - A miss writes its tag. A hit reads its entry macro at {set, way}. A
       miss with a dirty victim reads all eight entry macros at the victim's
       index.
   * - S3
     - The entry or delta is captured, with forwarding from S5 and from a
       beat merge.
   * - S4
     - The update or clear is applied, the classes before and after are
       formed, and a hint is raised if one is due. A miss queues its
       requests.
   * - S5
     - The result is written. The slice's hint output register is loaded at
       the same edge as S5.

A six-slot input queue lies behind the pin register. It holds records only
while S0 cannot advance, and it is bypassed when empty, so it adds no cycle.
``rec_credit`` pulses when a record leaves S0 for the first time. The top
never sends an op 3 record to a slice. A slice that receives one drops it as
it leaves S0, and the record still returns its credit.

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
* Otherwise the record is a miss. It takes the lowest free pending index and
  reserves a way of its set that is not reserved. Among those ways the victim
  is an invalid one if there is one (way 0 first), and otherwise the least
  recently used one. The miss clears the way's valid bit at once and writes
  its tag in S2.

A miss can allocate only when a pending line is free, one way of the set is
not reserved, and the request queue has room for it, counting the misses that
are still in S2 to S4. The request queue holds two misses, each with its fill
read and, with a dirty victim, its writeback. A miss that cannot allocate goes
back to S0 and tries again every two cycles, and the stages behind it wait. A
record held this way gets a fresh CAM result on each try, since a stale one
could miss an allocation made by the record ahead of it.

The least recently used bit of a set is updated by hits and allocations. A
hit marks its way dirty from S2, and a miss in S1 right behind it takes that
mark from S2 (finding R17). Note that every valid way is already dirty,
because a line becomes valid and dirty together at completion, so this rule
changes no output of the slice as built.

Where S5 writes
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Record classed in S1 as
     - State when it is in S5
     - S5 writes to
   * - hit
     - the page owed no merge hint when the record was classed
     - entry macro at {set, way}
   * - hit on a completed line
     - the page still owed its merge hint when the record was classed
     - entry macro and delta
   * - pending hit or miss
     - the line is pending and not complete
     - delta
   * - pending hit
     - the line has completed, its index is not free yet
     - delta and entry macro at {set, way}

A record whose access a beat merge applies writes nothing (see Beat merge).
The last row is the rule C1. Two pending hits X1 and X2 on one page can
straddle a completion, with X1 reaching S5 after it and X2 capturing the delta
later. Because X1 also writes the delta, X2 finds X1's count there. The second
row keeps the delta current until the page's merge hint is formed (rule C4,
see Hints from a slice).

Forwarding
----------

S3 takes the newest value of the entry that it captures. The results of the
older records in S4 and S5 are forwarded to it when they are for the same page
and the same way, whether the older record writes the delta, the macro or
both. The result of the record in S4 is taken one cycle later, as that record
writes in S5 and the younger one is in S4. A match on the page alone is not
enough. After a line is evicted and filled again into the other way, a hit
on the old copy would pass its absolute entry to a fresh delta, and the count
would be taken twice (finding R20). The *Protocol models* give the failing
case.

When a miss reads the eight entries of a dirty victim in S2, the S5 write to
the victim's {set, way} is folded into them in S3 and again in S4. Hits to the
victim that are in S3 and S4 when the miss is in S2 therefore reach the
writeback.

Beat merge
----------

A fill beat merges its four deltas with the four entries that it carries. The
merge takes two cycles. It starts from the deltas as the records in S4 and S5
at the beat's arrival leave them, and it also applies the accesses of the
records that are in S4 in its two cycles. Those records write no delta, so
their counts are taken once (finding R21). Records for the beat's pages that
are in S3 and S4 when the merged entries are ready take them from the merge.

Hints from a slice
------------------

A record raises a hint in S4 when the classes before and after its update
differ and the entry is absolute, that is, when the record is a hit. A pending
hit works on a delta, whose class says nothing about the page, so it raises no
hint (finding R15). The merge supplies those pages' hints instead.

Each page whose beat has merged owes a merge hint until the completion engine
visits it. While that hint is owed, a hit on the page raises no hint of its
own and writes the delta as well as the macro. The merge hint is formed from
the delta when the engine visits the page, after the pending hits of the line
have left the pipeline, so it carries every class change before it. It is
dropped when the page's class then equals the class fetched from the table
(rule C4). A later hint of a page therefore never overtakes its merge hint.

Hints raised in one cycle for different pages, a merge hint and a record's
hint, enter the slice's hint queue together, and their order at the hint port
is free. For one page rule C4 applies.

Note that a page whose owner changes within one pending window (for example a
clear followed by an access from another host) stays owned, so no hint is
raised and the placement engine keeps the old owner.

Stalls
------

The record stream waits only in these cases.

* A miss cannot allocate, as described under Classing a record in S1.
* S0 holds records while the slice's own hint queue holds two or more hints.
  At worst, one queued hint, a hint from each of five records let through S0
  in consecutive cycles and two merge hints fill all eight entries, so the
  queue never overflows and has no entry to spare.
* S0 holds records during a flush.

S5 always drains. A waiting stage holds the stages behind it, and the stages
ahead of it run on. The stream never waits for a fill or an eviction
otherwise.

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
     - One macro per offset, 128 entries at index {set, way}

Both macros have a registered read with an estimated 218 ps clock-to-output,
and one write port. Both macro clocks are tied to ``clk``. When one address is
read and written in the same cycle, the macro returns the old word, so the
wrapper forwards the written word (or, in ``tag_ram``, the written bits) to the
read.

Valid, reserved, dirty and least recently used bits are flops, so only a miss
writes the tag macro. A way can be valid and reserved at once while its
completed line waits for its pending index to be freed.

Each entry macro has a one-entry write buffer, which only a completion loads.
A buffer drains into its macro in the first cycle in which S5 does not write
that macro. Reads in S3 go through the buffers. An S5 write to a buffered
address is newer than the buffered entry, so it empties the buffer (finding
R3). A completion waits until all eight buffers are empty, so two completions
never meet a buffer that S5 keeps busy. The *Protocol models*, section
Decisions, describe that case, which arises only with several sets.

Pending lines
=============

A pending line holds the line address for the CAM, the reserved way, eight
deltas (512 bits), the fetched class of each page, the state of its two beats
and the merge hints that it owes. A slice has ``PENDING_LINES`` of them,
indexed 0 to ``PENDING_LINES - 1``.

Life cycle
----------

Allocation
   A miss in S1 takes a free index, enters its line in the CAM, reserves a
   way, and starts with eight empty deltas. The miss's own record then
   updates its delta like a pending hit.

Pending hits
   Records that find the line pending update its deltas in S5 and raise no
   hints. A clear sets bit 62 of the delta, so the merge later drops the
   fetched entry (finding R4).

Beat merge
   The two beats can return in either order. Each beat merges into its four
   deltas, which then hold absolute entries, and the fetched class of each
   page is kept.

Completion
   One engine handles completion, merge hints and release, for one line at a
   time. It takes the merged lines in turn, searching from the index after
   the one it served last, so a stream of misses on low indices cannot hold a
   line's hints and reservation back. Once both beats have merged, it waits until the eight write buffers
   are free and then loads the whole line into them in one cycle, with the S5
   write to a delta of that cycle included. The way becomes valid and dirty in
   that cycle. It stays reserved, so it can be neither evicted nor invalidated
   by a flush until the index is freed (rule C2). Hits on it are allowed.

Merge hints
   The engine waits until every record classed as a pending hit on the line
   has left S5. It then visits the eight pages in turn and forms each page's
   merge hint from its delta, as described under Hints from a slice. A page
   whose class equals its fetched class owes no hint, so it is visited in the
   same cycle as the page before it, and a line without class changes takes
   about six cycles. A visit waits while S4 or S5 holds a write to that page
   or while the slice's hint queue holds two or more hints.

Release
   The index is freed once all eight pages have been visited and no record
   that carries the index is left in the pipeline. The CAM entry and the
   reservation are cleared, and the line is then an ordinary valid and dirty
   line. A stalled hint port fills the hint queue, which holds the visits, so
   it turns into a shortage of pending lines and stalls records. No hint is
   lost (finding R8).

Number of pending lines
-----------------------

A pending line is held for about 215 cycles: the 200-cycle round trip of the
vector table, measured at the pins, and about 15 cycles inside the block (the
request's way out, the response's way in, and the drain after completion). At
one record per cycle and one line miss in 32 records, a slice allocates a line
every 32 cycles, so 215 / 32 = 6.7 lines are in use on average. Eight lines
cover that with 1.3 lines of margin for misses that come closer together than
the average. The derivation assumes misses spread as evenly as in the
workload. Misses that cluster more tightly need more lines for the same rate.

``PENDING_LINES`` is 8 (finding R22). No value in the range comes near the
estimate of 36,000 cells. The nearest is 4, at about 42,400 cells, and four
lines give 4 x 32 / 215 = 0.60 records per cycle against the 0.98 required.
The figure of 0.64 in the requirements counts 200 cycles of occupancy
(4 x 32 / 200) and leaves out the 15 cycles inside the block (finding R12).
The cells, registers and area of every value from 4 to 16 are in the run
record *slice-pending-lines*.

Table requests
==============

Each slice has one request queue, and its requests leave the block in queue
order. The writeback and the fill read of a miss enter the queue together when
the miss leaves S4, so requests enter in the order of the misses that cause
them (finding R18). A writeback's two beats (beat 0, then beat 1) leave
ahead of the fill read of the same miss. A record that re-fetches a line
evicted by the miss just ahead of it therefore cannot send its fill read
before the writeback of that line. ``event_writeback`` pulses when a
writeback is queued.

Every request beat is complete in itself, either a fill read of a line or a
write of one half line (four entries) chosen by ``table_req_beat``. A reset
between two writeback beats therefore leaves no partial burst at the
neighbour (finding R7). The table tag is {slice, pending index}. A fill read
carries the index of its pending line and beat 0. A writeback beat carries the
index of the miss that evicted the line, a writeback of the flush itself
carries index 0, and neither gets a response.

Each slice column has a request arbiter in the spine, and the table port
serves the three columns round-robin. Neither reorders the requests of one
slice. At the workload's rate the eight slices send 0.25 fill reads and 0.5
writeback beats per cycle, which keeps the request channel 75% busy, and the
fills return 0.5 response beats per cycle.

A response beat whose tag is not outstanding, or whose beat has already been
received, is dropped in the spine and counted in ``STALE_RESPONSES``. A fill
read counts as outstanding from the cycle in which it enters the port register
or its spare entry, before the neighbour can see it. The slice also ignores a
beat for an index that is not allocated, that is at or above
``PENDING_LINES``, or whose beat has already arrived.

Flush
=====

When you write 1 to ``CONTROL.FLUSH``, a one-cycle ``flush_start`` goes to
every slice. A slice then holds new records in S0. A miss that passed S0
before the flush and waits to allocate still enters and may start its fill,
but no record that reaches S0 after ``flush_start`` starts one. The slice
waits until its pipeline is empty, every pending line has been released and
the write buffers are empty. It then scans the 128 pairs of set and way,
writes back every dirty line as two write beats with index 0, and invalidates
every line. It pulses ``flush_done`` once its request queue has sent every
beat to the spine. A slice takes records again after its own ``flush_done``,
and ``CONTROL.FLUSH`` reads 1 until every slice has reported done.

A flush raises no hints, but it needs the hint port, because pending lines are
released only after their merge hints have been queued. Note that
``flush_done`` does not wait for the table port. The last write beats can
still be in the spine when ``CONTROL.FLUSH`` reads 0.

Hints
=====

Each slice's hints enter its two-entry queue in ``hint_merge``, and the queues
are served round-robin onto the hint port.

Hint rate
---------

The hint port carries one hint per cycle for all eight slices together. The
rate of one record per cycle per slice therefore holds only while class
changes stay below one in eight records. Above that rate the hint queues fill,
S0 holds records and the record rate drops to what the hint port allows. The
workload keeps class changes below one in 16 records (finding R14).

Hint latency
------------

You count the latency from the edge that transfers a record at a head port to
the edge that transfers its hint at the hint port, for a hit that changes the
class, with ``hint_ready`` held high and no other record or hint in the way.
The count is the same for every slice, the far ones included.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded at that edge
   * - 0
     - head port register (the record is transferred)
   * - 1
     - the head's queue for the slice
   * - 2
     - crossbar output, the spine register of the record link
   * - 3 to 8
     - S0 to S5 of the slice. The slice's hint output register is loaded
       with S5.
   * - 9
     - the slice's hint queue in the spine
   * - 10
     - hint port register
   * - 11
     - the hint is transferred

The latency as built is 11 cycles, against 13 in the plan and the limit of 14.
An early count of the plan gave the slice a separate hint register after S5,
which made 14 and left no margin (finding R11).

Floorplan
=========

The outline is an L, because the DRAM controller's scheduler fills a notch of
a quarter of the bounding box at the northeast corner. The sizes follow from
the slice's outline by the rules of the *Top-level floorplan* (sections
Outline, Slice sites and Outline at RTL freeze), and they are fixed with the
RTL. The slice's port budgets and the legs that the top gives them at each
site are in the *Slice port budgets*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - slice outline
     - 118.368 x 154.710 um (core 116.208 x 152.550 um at 62.0% utilization)
   * - bounding box of the L
     - 391.104 x 782.840 um
   * - notch
     - x 195.552 to 391.104 um, y 391.420 to 782.840 um
   * - die area of the L
     - 229,629 um2
   * - core
     - the L less 7.5 um on every edge
   * - channels between slices
     - 9.936 um between columns, 10.000 um between tiers (at most 12 um)
   * - edge margins
     - 8.064 um in x and 8.000 um in y
   * - spine
     - 128 um tall west of the inner corner, 64 um east of it
   * - branch
     - 59.1 um wide, between the north slices' channel and the notch

The plan's first estimate was a slice of 96 x 126 um and a box of
324 x 668 um, with the notch at x 162 to 324 um and y 334 to 668 um. The first
synthesis made the slice larger (finding R22), and the same rules then give
the figures above.

Slice sites
-----------

The slices stand in three columns at a pitch of 128.304 um. Slices 1 and 2,
and slices 0 and 3, are mirrored pairs across the notch's south edge, with
slices 0 and 1 (MX) north of the spine in column 0. The north sites of the
pairs (4, 5) and (6, 7) would fall in the branch and the notch, so those
pairs stack two deep south of the spine (R0). Every slice's pin edge faces
its partner or the spine, and a far slice is reached on M7 over its near
partner. The lower left corner of each site is given in the *Top-level
floorplan*, section Slice sites.

The spine runs east and west under the notch. It carries the head ingress,
the crossbar, the table port and the hint merge, and the branch runs north
beside the notch to the hint and AXI4-Lite ports. The cut widths of the
spine and the pin places are given in the *Top-level floorplan*, and the pins
by edge in the *Restharrow-HAT integration notes*.

The slice has a single pin edge, its north edge in R0, with 684 pins on M3 and
M5. Its eight entry macros stand in two rows of four at the south edge, away
from the pins, and the tag macro stands above them at the west edge. The
slice routes on M2 to M6 and the top on M2 to M7.

Channels and long wires
-----------------------

The channels between slices are plain wiring and hold no cells, except two
repeater fields of 6 x 6 um where each south head channel crosses the
channel between the tiers. Each of the 208 nets of heads 4 to 7 runs from
its pin up its channel in two legs of about 165 um, with one repeater in the
field and a second one in the first spine rows at the channel's mouth
(finding R23). The legs are routed on M5 to M7 with three times the
spacing from their neighbours, by a non-default rule, and kept as drawn.
Every south head port meets its budget and the slew limit at sign-off (run
*release-1.4*).

Every signal pin of a far slice but the clock and scan enable has its own
repeater (BUFx4f before sizing) in the first spine row beyond the near
slice, in line with the pin, and the leg over the near slice carries no
buffer. The timing ECO gives the far slices' nets with the largest product
of resistance and coupling twice the spacing on M6 and M7, and routes again
the legs that read over 90% of the slew limit (run record *top-far-legs*).

Every signal port meets a buffer beside its pin before any logic, the two
reset pins among them. The placement puts a
BUFx4 there and keeps it, with the net between it and the pin, through
every later stage; the floorplan check fails on a port that meets logic
without one. The clock ports meet the root buffers of their trees, and the
ports of the top's own scan chains get their buffers when the chains are
stitched.

Power grid
----------

The slice's grid runs on M1 to M6, with M6 straps as its supply pins. The top
gives its own cells M1 and M2 rails, M5 straps of 0.12 um at a 2.16 um pitch
and M6 straps of 0.288 um at a 4.32 um pitch, which are cut out over the
slices and the channels. M7 straps of 0.544 um at an 8.64 um pitch run over
the spine, the branch and every slice, where they join the slice's M6
straps. An M8 and M9 mesh of 1.6 um straps covers the die, M8 at a 10.8 um
pitch and M9 at 21.6 um. The M8 straps run in pairs, one pair across the
repeater fields, so that the fields' grid reaches the mesh. The 17 VDD and
18 VSS straps on M9 are the
block's supply pins, and their positions are given in the *Restharrow-HAT
integration notes*.

Static IR drop is held to 3% per rail in total, 1.0% inside the slice and
2.0% at the top, because the drops of the two levels add. The drop rests on
power figures for the register files that are estimates, and the measured
drops are given in the *Restharrow-HAT integration notes*. SLVT cells are
held to 32% of all cells.

The 256-bit fill fanout to eight slices and the pending-line CAM search were
expected to be the hardest paths, followed by the tag compare after the
macro's clock-to-output, the crossbar and the channel runs from the south
head ports. As built, every path meets at sign-off, and the fill fanout
arrives at the slices of column 0 up to 98.6 ps after their budget, which
the slices' own short pin paths absorb (*Slice port budgets*, section What
the margins show).

Clocking
========

``clk`` clocks every slice and the spine. ``s_axi_aclk`` is ``clk`` divided by
two outside the block, with its rising edges aligned with those of ``clk`` at
the pins. It clocks the AXI slave, the synchronizer of its own reset and the
synchronizer that brings ``rst_n`` into its domain, 163 flops in one scan
chain. There is no asynchronous clock domain. Paths between the two clocks
are timed as synchronous. A path from ``clk`` to ``s_axi_aclk`` can be
launched on the ``clk`` edge between two ``s_axi_aclk`` edges, so both
directions get one ``clk`` period in the worst case. The skew that the
paths between them allow at the pins is given in the *Restharrow-HAT
integration notes*.

Timing uses 22 ps of setup and 8 ps of hold uncertainty, with setup at SS,
0.63 V and 100 C with 5% OCV, and hold also at FF. Both trees together must
meet 120 ps of skew across both levels.

Clock trees
-----------

The clock root is at the inner corner of the L, where the ``clk`` pin is
the first pin of the notch's west edge. The pin drives a root buffer and
the port buffer, and the tree of ``clk`` starts behind them. It has 1,496
buffers (BUFx4, BUFx8 and BUFx12, SLVT) in 20 levels, through the spine's
216 clock gates, to 16,272 sinks: the spine's 16,264 flops on ``clk`` and
the eight slices' clock pins or their own buffers.

Each outer slice (``u_slice_0``, ``u_slice_3``, ``u_slice_5`` and
``u_slice_7``) has its clock pin a slice's height from the spine, facing a
channel. It gets a clock buffer of its own (BUFx16f, SLVT) at the nearest
place with rows, a repeater field for a south slice and the branch for the
north one, and the tree reaches that buffer as a sink (finding R24). The tree
balances each slice by the insertion delay of its timing view, and no slice
needed a delay buffer. That insertion is the latest register's, not the
mean, so the slices' registers see the clock up to 19 ps before or after the
spine's at SS. The *Slice port budgets* give that offset at each site
(section Clock reference at each site) and what it takes from the budgets.

``s_axi_aclk`` enters on the north edge above the branch. Its tree has 20
buffers in six levels over its 163 flops, and 13 delay buffers (BUFx4,
SLVT) at its root bring its registers' mean arrival to that of ``clk``. The
insertion delays of both trees and the skew across both levels are given
in the *Restharrow-HAT integration notes*.

Clock gates are ICGs behind ``clock_gate``, with SE on ``scan_en``. In the
``shift`` mode both clocks run at 100 MHz.

Resets
======

``rst_n`` resets the core domain on ``clk`` and ``s_axi_aresetn`` the AXI
slave on ``s_axi_aclk``. Both are asynchronous at the pins. Each is
synchronized by a two-stage ``reset_sync`` in its own domain and then used
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
core reset then passes two register stages. The spine and each slice take
their own copy of the last stage, so they enter and leave reset in the same
cycle, and the spine never sends to a slice that is still in reset.

Each domain also sees the other domain's reset pin through a two-stage
``bit_sync``. The AXI slave starts an access only while the core pin is high
and the registers report that they are out of reset, and it holds its readies
low otherwise. The registers refuse accesses while the core domain or the AXI
pin is in reset. The port-level timing of both resets is given in the
*Restharrow-HAT interface specification*, section Resets at the ports.

Minimum lengths
---------------

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``s_axi_aresetn`` low for
at least 16 ``s_axi_aclk`` cycles. The core reset must last until the last
access that the AXI slave can start before it sees the reset has reached the
registers. Otherwise the registers could carry out an access after their
reset that the slave then answers with SLVERR. Edges are counted from the
first ``clk`` edge after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Event of the core reset
     - ``clk`` edge, at the latest
   * - The spine and the slices are in reset (a first edge that misses the
       pin, two synchronizer stages, two register stages).
     - 6
   * - The slave stops starting accesses (a first ``s_axi_aclk`` edge that
       misses the pin, two synchronizer stages, one edge into its ready
       logic, four ``s_axi_aclk`` edges in all).
     - 8
   * - The last access that it started reaches the registers.
     - 9

The registers refuse accesses through the fourth edge after the last edge at
which ``reset_sync`` samples the pin low. Edge 9 is therefore covered when the
pin is still sampled low at the fifth edge, which a pulse of six cycles
ensures. That pulse also keeps the spine and every slice in reset together for
at least one cycle, which clears the credit counters, queues and valid flags
on both sides of every spine interface. Sixteen cycles leave ten cycles of
margin.

The AXI reset returns the slave's access toggle to its reset value, which the
registers could take as a new access. They refuse it while they see the AXI
pin low.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step of the AXI reset
     - ``s_axi_aclk`` cycles
   * - The two-stage ``reset_sync`` samples the pin, and the pulse's first
       partial cycle can be lost.
     - 1
   * - Two synchronizer stages, and the slave's flops take the reset and
       change the toggle.
     - 3
   * - The registers see the changed toggle at the next ``clk`` edge and must
       still see the AXI pin low through their ``bit_sync``.
     - 1
   * - Total
     - 5

The AXI reset needs 5 of its 16 cycles. One minimum length for both pins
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
the valid, reserved, dirty and least recently used bits, the pending lines,
the queue pointers, the valid flags of every pipeline stage and register, and
the credit counters, which start full. In the AXI domain it is the slave's
state and its valid and ready outputs. No data-path flop has a reset. Each one
is qualified by a valid bit or state flop that the reset clears, so its
content after reset is never used before it is written.

Scan
====

Every flop is a scan flop, and no chain mixes clocks. Each slice has four
chains of 3,001 flops, which take their flops by location in vertical strips
after placement. The top has four chains of 4,070 flops of its own on
``clk`` and one of 163 on ``s_axi_aclk``, which take their flops along the
die, and no chain ends on the first stage of a synchronizer. Once the clock
tree is built, each chain is stitched again leaf by leaf of the tree, with
its flops, ports and length kept, so that few shift paths cross between two
leaves and need hold buffers. The chains of slice k are on
``scan_in[4k+c]`` and ``scan_out[4k+c]`` for chain c, the top's ``clk``
chains on bits 32 to 35 and its ``s_axi_aclk`` chain on bit 36. Each scan
port has a buffer. ``scan_en`` drives SE of every scan flop and every clock
gate, and the chains shift at 100 MHz. At the top, ``scan_en`` has a tree of
its own: a buffer at the spine edge of each slice's column for the slice
pin, with its leg kept on M6 and M7, and a buffer for each cluster of up to
24 spine pins within 20 um, driven by a buffer for each 80 um square.

Protocol models
===============

Two Murphi models checked the slice's protocol before its RTL was written.
They are described in the *Protocol models*, and you run them with
``make model``, which is not part of CI. Both use the smallest size at which
requests collide: one set with two ways and three lines that map to it, two
pending lines, lines of two pages, two hosts with a count of 0 to 3 each, and
three records in each run. With two hosts no entry folds, so every check
compares with applying the records one by one.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - What it covers and checks
   * - message model
     - One slice at the level of whole records, its in-order request queue,
       the table port and its neighbour, one core reset and one flush per
       run. Fill beats arrive in any order, and a beat that a state does not
       expect is an error. It checks ownership of lines and ways, the data
       of cached lines, merges and the table, that writebacks reach the table
       ahead of the fill read of the miss that evicted them, and deadlock
       with a liveness property.
   * - pipeline model
     - Stages S0 to S5 cycle by cycle, with the tags, the entry macros and
       their write buffers, the pending lines, a one-slot hint queue and the
       table, and only the stalls and bypasses of the plan. It checks
       ownership, each record's result and every writeback against one by
       one, the order of each page's hints, and deadlock by a cycle in which
       no input changes the state.

With the plan's rules alone, the models found the failing cases of C1, C2 and
C4, and of R6 when the neighbour is not reset with the core. A bypass that
matches on the page alone double counts after an evict-and-refill (finding
R20). The fixes in this specification remove every one of them. Each
counterexample is written out as a bench case in the *Protocol models*,
section Counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Run
     - Result
     - Checker time
   * - message model
     - no error
     - 65 s
   * - without the neighbour reset
     - response for another line (R6)
     - under 1 s
   * - pipeline, plan's rules
     - hint out of order
     - 2 s
   * - pipeline without C1
     - entry differs from one by one
     - 14 s
   * - pipeline without C2
     - a completed line does not stay in its way
     - 16 s
   * - pipeline without C4
     - hint out of order
     - 1 s
   * - pipeline, page-only bypass
     - double count (hint out of order)
     - 148 s
   * - pipeline model
     - no error
     - 206 s

The times are the checker's on four threads, from the *Protocol models*,
section Results, and the whole target takes about eight minutes. The pipeline
model leaves out the flush, resets, the request queue and its stall, record
credits, sets beyond one, slot order, folding and the hint fields other than
the classes. The message model applies each record in one step, with no
pipeline. Both stop after three records, and starting states with one or two
cached lines stand in for the records that would have filled them. The
pipeline model's liveness property was replaced by the deadlock check to stay
within five minutes. Slot order, folding and the entry format are covered by
the Python reference model.

RTL freeze
==========

The RTL in ``rtl/`` is frozen. The last change before the freeze moved the
port register of the hint and table request ports from a clock gate to an
enable, because the ready inputs reached the gate's enable too late for the
early edge that a gate in the clock tree sees. The outlines in section
Floorplan are fixed with it.

After the freeze, you change the RTL only for a reason that a sign-off
report, a review finding or a failing test gives, and you record the change
and its reason in the *Restharrow-HAT design review*. A change asked for as
an ECO leaves the RTL and the flow's scripts as they are and goes into a
scripted ECO stage on the frozen design's database.
