============================
Restharrow-HAT design review
============================

The plan of Restharrow-HAT was reviewed in two rounds, the first before any
design work, and each finding came with a failing case worked through the
plan. The first round gave R1 to R15 and the second C1 to C5. R16 to R18 come
from later work on the specification, R19 to R25 from the RTL and the
first layouts, R26 from the top's gate-level runs after the RTL freeze, and
R27 from a directed case of the top bench after the freeze.
The table keeps each finding with its severity, the fix or the reason for
none, and the runs that cover it.

Bench runs are named by their plusargs. The message model and the pipeline
model are the two protocol models that ``make model`` runs. The states give
the bench runs and placements that the README's status section names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Record A misses on line L in S1 and takes a pending line. Record B to
       L, one cycle behind, searched the CAM before A's entry was in it, so B
       misses as well and L is filled twice into both ways.
     - serious
     - S1 also compares its line with the allocation of the record in S2
       and takes that pending index.
     - pipeline model, ``+test=review``
     - passes in the review run and the slice bench's pending run
   * - R2
     - A record captures page 2's delta {host 2: 3} while beat 0 merges it
       with the fetched {host 1: 500}, then writes {host 2: 4} over the
       merged {1: 500, 2: 3}. At completion, pending hits in S2 to S5 write a
       freed or reused pending line.
     - serious
     - The merge is an older write with forwarding to S3 and S4. A completed
       index stays allocated until its pending hits have left S5. A valid
       tag wins over a stale CAM match.
     - pipeline model, ``+test=review``
     - passes in the review run
   * - R3
     - A completion write waits in macro 3's write buffer while a record
       writes the same entry directly. The buffer drains later and overwrites
       the record's update.
     - serious
     - An S5 write to the buffered address replaces the buffered entry.
     - pipeline model, ``+test=review``
     - passes in the review run
   * - R4
     - Page p holds {host 1: 500} and its line is pending. A clear and then a
       read from host 2 leave the delta {2: 1}, which merges to
       {1: 500, 2: 1} instead of {2: 1}.
     - serious
     - Bit 62 of the delta records the clear, and the merge then drops the
       fetched entry.
     - message model, ``+test=review``
     - passes in the review run
   * - R5
     - Eight heads send a hashed record every cycle through one skid buffer
       each. The input-queued crossbar then saturates near 0.62 records per
       cycle per slice, below even the 0.64 of four pending lines.
     - serious
     - Each head ingress has a two-entry queue for each slice.
     - ``+test=random`` (prints each slice's rate)
     - fixed: the lowest slice takes 0.84 records per cycle under hashed random traffic
   * - R6
     - Slice 2's index 0 waits for line L1 when ``rst_n`` pulses. After the
       reset a miss to L2 takes index 0, and L1's late beats merge into L2.
     - serious
     - The neighbour is reset with ``rst_n``, and a response whose tag is
       not outstanding is dropped and counted.
     - ``+test=reset_core`` (neighbour reset with the core, stale response
       injected)
     - passes in the reset_core run
   * - R7
     - Beat 0 of a writeback leaves, the core reset takes effect, and the
       neighbour takes the next request as beat 1.
     - serious
     - Every request beat is complete, a fill read or a half-line write
       chosen by ``table_req_beat``.
     - message model, ``+test=reset_core`` (reset during writebacks)
     - passes in the reset_core run
   * - R8
     - ``hint_ready`` is low while fills return. Each beat can owe four merge
       hints that no queue can take.
     - serious
     - The fetched class is kept for each page, and a pending line is freed
       only after its merge hints have left the slice.
     - pipeline model (deadlock check), ``+test=review`` (no hint lost)
     - passes in the review run and the model's deadlock check
   * - R9
     - Software writes a tenant-enable word while ``rst_n`` is low. The slave
       answers OKAY and the write is lost in the reset.
     - serious
     - The slave holds its readies low while the core domain is in reset and
       answers an access that the reset interrupts with SLVERR.
     - ``+test=reset_core`` (accesses during the reset and in the first cycle
       after it), ``+test=ports``
     - passes in the reset_core run
   * - R10
     - West of the inner corner the spine carries 4 x 297 request wires, 208
       record wires, 208 head wires, 265 fill wires and 264 hint wires, about
       2,130, against about 1,800 that 54 um holds.
     - serious
     - Requests are arbitrated per column before they run along the spine,
       which leaves about 1,300 wires, and the west spine may grow into the
       north strip.
     - global route of the top (no overflow)
     - no overflow on the global route of the placed top; cut of 1,398 nets west of the inner corner
   * - R11
     - Head register, queue, crossbar, spine, S0 to S5, a slice hint
       register, spine, merge and port register make 14 cycles, with no
       margin against the limit of 14.
     - minor
     - S5 is the slice's hint register, which leaves 13. The specification
       defines the edges counted.
     - ``+test=latency`` (``FIGURE hint_latency_cycles``)
     - passes: 11 cycles for every head and slice
   * - R12
     - 4 x 32 / 215 = 0.60 records per cycle with four pending lines, not
       the 0.64 of the requirements.
     - minor
     - The specification states that 0.64 counts 200 cycles of occupancy and
       derives the design's 215.
     - derivation in the specification, ``+test=workload`` at the planned
       depth only, since a bench run cannot change the parameter
     - 0.9935 records per cycle at eight lines
   * - R13
     - A 280 um M3 run from a south head port is about 10 kOhm and 43 fF and
       misses the 330 ps input budget by about 43 ps, and the slew limit.
     - minor
     - The south head nets use M7 and M5 in the channels, and M7 there
       carries no straps.
     - placement and global route of the top (head input timing)
     - superseded by R23
   * - R14
     - Alternating clears and reads to one entry change the class on every
       record, so eight slices need eight hints per cycle against one.
     - minor
     - No design change, because the hint port's rate is fixed. The
       specification states one class change in eight records as a
       condition of the record rate.
     - ``+test=workload`` (class-change rate), ``+test=ports`` (the stall
       above that rate)
     - class changes at 0.029 per record in the workload; 0.125 records per slice per cycle at one hint per cycle in the ports run
   * - R15
     - The fetched entry is shared, and a pending record from host 3 moves
       the delta from cold to owned, so S5 would send a false cold-to-owned
       hint.
     - minor
     - S5 raises hints only for absolute entries, and the merge raises the
       others.
     - ``+test=review``
     - passes in the review run
   * - R16
     - The slice record carried the 8-bit tenant, which the slice never
       reads, costing 8 wires on each slice record bus and 64 in the spine.
     - minor
     - The slice record has 42 bits, without the tenant.
     - synthesis of the slice, global route of the top
     - fixed
   * - R17
     - Record X hits way 0 of a set, and the next record B misses in that set
       while way 1 is reserved, so B evicts way 0. B sees way 0 clean because
       X sets the dirty bit only in S5, and B reads the victim in S2 before X
       writes it, so X's count never reaches the table.
     - serious
     - A hit sets the dirty bit from S2, and a miss in S1 takes it from the
       hit just ahead. S3 forwards from S4 and S5 into the eight victim
       entries of a writeback. The case cannot arise in the RTL as built,
       because completion marks a line valid and dirty together and only an
       eviction, a flush or a reset clears either, so every valid way is
       already dirty. The slice assertion ``valid_way_dirty`` holds this. The
       dirty flags therefore repeat the valid flags, and mutants of the early
       dirty set change no output.
     - ``+test=random`` and ``+test=c2`` of the slice bench, assertion
       ``valid_way_dirty``
     - not a fault of the RTL as built
   * - R18
     - Miss B evicts dirty line V, and the next record is for V, so it misses
       and issues V's fill read. If fill reads enter the request queue in S1
       and writebacks only after the victim is read, V's fill read leaves
       ahead of its writeback and fetches stale entries.
     - serious
     - Requests enter the queue in the order of their misses, each miss's
       writeback ahead of its fill read.
     - ``+test=r18`` of the slice bench, which checks the order of each
       writeback and fill read at the table port over 24 rounds, with the
       port free, held and with both credits taken; ``+test=random`` can
       reach it too
     - passes (run record *slice-directed-cases*)
   * - C1
     - Records X1, A, B and X2 enter in consecutive cycles, X1 and X2 for page
       P of a pending line that completes in cycle T. X2 is in S1 at T and is
       a pending hit. X1 is in S5 at T+1 and writes only the macro. X2
       captures P's delta at T+2, when neither bypass holds X1's count, and
       overwrites X1's result at T+4.
     - serious
     - From completion until the index is freed, S5 writes a pending hit's
       result to the delta and to the macro. Bypasses from S4 and S5 match on
       the page whatever the source.
     - pipeline model, ``+test=review2``
     - passes in review2 and in the slice bench's c1 run; the pipeline model fails without the fix
   * - C2
     - Line L completes in way 0 with its index still allocated. A hit on
       way 1 makes way 0 the LRU way, and a miss on N evicts L and reserves
       way 0. The next record for L finds no valid tag but a CAM match, is
       taken as a pending hit, and writes {set, way 0}, which now belongs to
       N. A flush that invalidates L in that window does the same.
     - serious
     - A completed line's way stays reserved, barred from eviction and
       flush, until its index is freed. Hits on it are allowed.
     - pipeline model, ``+test=review2``
     - passes in review2 and in the slice bench's c2 runs; the pipeline model fails without the fix
   * - C3
     - The scheduler lets a refetch overtake the writeback of the same line
       inside it. The slice's in-order queue orders the two only at the port.
     - serious
     - The port rule that a read returns every write to its line accepted
       earlier, and that writes get no response, is stated in the interface
       specification and the integration notes. It must be agreed with the
       DRAM scheduler's design.
     - the testbench's table model keeps the rule in every run,
       ``+test=random`` (evictions and refetches)
     - rule stated, to be agreed with the scheduler's owner; the table models keep it
   * - C4
     - A cold-to-owned merge hint waits in the slice while a later
       owned-to-shared hint of the same page leaves S5 first, so the
       placement engine ends with owned instead of shared.
     - serious
     - While a page's merge hint has not left, S5 updates its new class,
       host and total instead of raising another hint, and drops it when the
       new class equals the fetched class.
     - pipeline model, ``+test=review2``
     - passes in review2 and in the slice bench's hints run; the pipeline model fails without the fix
   * - C5
     - A is at 2047 in the table, A adds 100 accesses while the line is
       pending, and B to E add one each. One by one gives a total of 2051 and
       the merge 2151, so the plan's claim that a merge equals applying the
       records one by one fails.
     - minor
     - The claim is removed. The specification gives the merge arithmetic and
       bounds on a folded total, and verification checks hosts, slot counts
       and classes exactly and folded totals against the bounds.
     - ``+test=review2``, the table comparison at the end of every run
     - passes in review2 and in the slice bench's saturate run
   * - R19
     - With four request and four hint credits per slice, the spine's
       queues held 9,440 request flops and the top synthesized to 45,100
       cells against the 28,000 planned.
     - minor
     - Two request and two hint credits per slice. That gives 0.5 request
       beats per cycle per slice against 0.094 needed at one miss in 32, and
       the top comes to about 35,500 cells.
     - synthesis of the top, ``+test=workload``, the hint stress phase of ``+test=ports``
     - fixed
   * - R20
     - C1's bypass matched on the page alone. S5 holds a hit on line L at
       {s, w}, S4 a miss that evicts w, and S3 a record to L that has just
       missed again into a new pending line on the other way. With a page
       match S3 takes the hit's absolute entry as its fresh delta, and the
       merge adds it to the fetched entry, which already holds the
       writeback.
     - serious
     - The bypasses match on page and way.
     - ``+test=c1``, ``+test=c2`` and ``+test=random`` of the slice bench
     - fixed
   * - R21
     - The plan lets records in S3 and S4 take the merged value of a beat.
       For S4 that puts the merge and the record's update in series in one
       cycle, which does not fit 740.7 ps.
     - minor
     - The merge applies the accesses of the records in S4 itself, and those
       records write no delta.
     - ``+test=pending`` and ``+test=c1`` of the slice bench
     - fixed
   * - R22
     - At eight pending lines the slice synthesizes to 51,500 cells, not
       36,000, and its outline at 62% is 117.7 x 153.9 um, not 96 x 126 um.
       The plan's 324 x 668 um box no longer holds the eight sites.
     - minor
     - Eight pending lines are kept, because four (the count nearest 36,000
       cells) give 0.60 records per cycle against the required 0.98. The top
       floorplan is derived from the slice's abstract and comes to an L of
       389.3 x 779.6 um.
     - slice synthesis sweep, top floorplan
     - accepted
   * - R23
     - The south head inputs run about 327 um up the plain channels to the
       spine. Even on M7 such a run reaches about 600 ps of slew, over the
       320 ps limit, and misses the 330 ps budget.
     - serious
     - One repeater for each south head net, in a small region where each
       head channel crosses the channel between the two tiers of slices. The
       rest of the channels stays plain wiring.
     - top placement and global route, the top's floorplan check
     - fixed at placement: worst slew 229 ps, south head inputs +53.3 ps
       and ready outputs +33.1 ps on global routes
   * - R24
     - The clock pin of each slice of the outer tiers faces a channel, a
       slice's height from the spine. With the pin on one wire from a leaf
       in the spine, the first top tree gave it a 350 ps slew against 60 ps
       at the typical corner for a clock pin.
     - serious
     - A clock buffer of its own for each outer slice, in the nearest
       repeater field (south) or at the branch (north), which the tree
       reaches as a sink and balances with the time behind it.
     - top clock tree stage, ``runs/top-first-route``
     - fixed in the tree: the outer slices' pins at about 100 ps slew on
       placement estimates, measured after routing by the sign-off command
   * - R25
     - The ready inputs of the hint port and the table request port (370 and
       260 ps after the clock) reached the enable of a clock gate, which
       sees its edge 140 ps before the registers below it. The first routed
       top missed by 112 ps there.
     - serious
     - The port register takes an enable in place of the clock gate, so
       the ready input meets the registers' own edge.
     - top bench (all runs), ``runs/top-first-route``
     - fixed in the RTL before the freeze
   * - R26
     - The top's gate-level runs failed every bench run from two of the
       three random starts, at time 0, in the slice RTL that the top
       simulates beside its own netlist:
       ``fail synth/test=workload: fails from seed2, seed3: %Error:
       slice_request_queue.sv:144: Assertion failed in
       hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded``,
       and on the final netlist from seed1 and seed3. The checks armed from a
       flag without reset, which a random start can set while the slice's
       reset stage, a flop of the top's netlist, is still low.
     - minor
     - The arming flag of the checks in the slice, its request queue and
       its hint queue starts at zero from its declaration, and only a clock
       edge with the slice's reset asserted sets it. The synthesized slice
       netlist is unchanged.
     - gate-level runs of both levels from every start, and a deliberate
       credit overflow that fails ``request_credits_bounded`` (run record
       *gatesim-reset-arming*)
     - fixed in the RTL after the freeze, checks only
   * - R27
     - Heads 0 to 3 hold records of tenant 9 in their port registers, with
       the skid registers full and slice 2 taking no records, when a write
       of TENANT_ENABLE disables tenant 9. The ingress looked the tenant up
       again in every cycle that a record waited there, so the four records
       were dropped although the tenant was enabled in the cycle after they
       entered. RECORDS came out four short and DROPPED_TENANT four high,
       and no fill read was made for their lines.
     - serious
     - A flop for each head takes the lookup in the cycle after a record
       enters the port register and holds it while the record waits there.
       The skid register copies that value.
     - ``+test=tenant_hold`` of the top bench, which fails on the ingress
       before the fix
     - fixed in the RTL after the freeze, and the top laid out again
       (run record *release-1.3*)
