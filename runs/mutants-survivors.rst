mutants-survivors
=================

The one make signoff call of b125172 (run record *signoff-final*) passed
the mutant check at both levels and named seven mutants that survived the
benches. Each was read against the RTL. Three got a directed case that
fails on the mutant, and four cannot change an output of the block, for the
reasons below.

Directed cases
--------------

Each case was run on a copy of the RTL with the one change made by hand,
and failed there, and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Case
     - Failing line on the mutant
   * - slice 97, ``engine_index == s4_index`` stuck at 1 (S5's completed-line test)
     - After a completion, a pending hit on another line also writes its
       delta into the entry macro, and completion later overwrites that
       word. Only timing shows it: the stray write takes the macro's port,
       so its write buffer does not drain and the next completion waits.
     - slice bench, test ``pending``, phase with a hot page that writes
       macro 5 in every cycle and a pending hit swept across a completion
     - ``hot macro round 20: the pending hit passed S5 at cycle 12462,
       after line 0ab790324 completed, but line 0aba090f4 sent its merge
       hint only at cycle 12568, after the hot page's last record at 12562``
   * - top 27, slice 6's ``s3_valid`` stuck at 0 in the drain test of the
       completion engine
     - The engine starts its page visits while the line's last pending hit
       is still in S3. The visits wait for S4 and S5, so merge hints keep
       their content and leave up to three cycles early.
     - top bench, test ``review2``, a record on page 7 swept across its
       line's completion in slice 6; a hint that waited for the record must
       leave no sooner than 13 edges after it (the latency table of the
       specification)
     - ``drain round 10: the merge hint of page 0000a3138 waited for the
       pending hit on page 0000a313f, but left 12 cycles after that
       record``
   * - top 94, slice 4's hint queue slot 6 loaded whenever the tail points
       at it
     - It harms a stored hint only when the queue holds all eight entries
       with the oldest in slot 6, and no test filled the queue.
     - top bench, test ``review``, 56 rounds from a core reset: the hint port
       held, 0 to 7 hints passed one at a time so that the oldest hint sits
       in every slot in turn, then one credit with the pending fill released
       from 5 cycles before to 1 cycle after it
     - ``hint queue round with fill shift -2 after 5 passed hints: page
       0009c636f ends in class 1, but its hints end in class 0``

Mutants that change no output
-----------------------------

Each of these was also run beside the unchanged slice in the slice bench,
comparing every output in every cycle: no cycle differed in any of the 14
slice runs for slice 6, 92 and 104, nor in 8 runs for top 19 (with the
forwarded bit set 5 to 94 times a run). The same comparison finds slice 97
at cycle 12508 of ``pending``.

* slice 6, the clock of the delta register for pending index 1, page 7,
  inverted at its clock gate. The register takes the same value half a
  cycle early. A reader in the cycle of the write either reads 0 because the
  register's written flag is still clear, or takes the newer value through
  the forwarding from S5 or from the merge result, and page classing and
  visits wait while S4 or S5 writes the page. The slice has no scan chains
  in the RTL, so shift mode adds no reader.
* slice 92, the accumulated operand of ``s1_lru | line_lru[s]`` stuck at 0.
  The set select is an exact one-hot decode, so at the one selected set the
  accumulated value is still 0 in either form.
* slice 104, ``s2_valid && s2_hit`` stuck at 1 in the hit-ahead term of the
  victim choice. The term is read only as ``valid && (dirty || hit_ahead)``,
  and every valid way is dirty (set and cleared together; the RTL's
  ``valid_way_dirty`` assertion checks it in every run).
* top 19, bit 4 of slice 5's tag forwarding register stuck at 0. The
  forwarded bits belong to the way that the miss in S2 reserved in the
  previous cycle. The tag compare masks that way by its valid bit, the
  victim choice does not pick a reserved way (with both ways reserved the
  miss stalls), and a flush starts only from an empty pipeline.

These four stay survivors of the sign-off command's draw; no case can fail
on them.

Found on the way
----------------

The hint queue does reach all eight entries: one held hint, five records
let through S0 in consecutive cycles and two merge hints in the last two of
them. The hold keeps exactly that room and no more. The specification's
section on stalls now gives that count; the *mutants-first* record had
estimated about seven.

The directed cases for slice 97 and top 27 check that their sweeps still
straddle the completion. The case for top 94 cannot check at the ports that
it filled the queue (only one of its seven fill timings does), so a change
of pipeline timing could leave it passing without filling the queue.

Runs: the slice and top bench lists on the RTL of 341a418 with these
benches, every run passed (the longest, ``review``, 13.5 s). The mutant
check of the sign-off command runs again in the next make signoff call.

At eff714e
----------

The mutant check of the make signoff call of ``eff714e`` (run record
*signoff-closed*) drew the same mutants. Slice 97 and top 27 and 94 were
caught, by ``pending``, ``review2`` and ``review``. Slice 6, 92 and 104 and
top 19 survived, as argued above. Three top mutants that ``review`` had
caught at ``b125172`` survived: 6 (bit 30 of slice 2's entry forwarding
register stuck at 0), 8 (an occupied flag of slice 5's merge plan stuck at
1) and 93 (slice 4's ``merge_valid`` inverted in a lane's staged clear).
The hint queue phase above runs at the end of ``review`` and starts each of
its 56 rounds with a core reset, after which the bench reloads its reference
pages from the table, so entries that were never written back drop out of
both sides and the closing flush and compare no longer see them. Rebuilt
with the bench of ``eff714e``, each of the three passed ``review`` on a hand
mutated copy, and instrumented copies showed each fault firing. Two changes
to ``review`` followed: the hint queue phase flushes and compares the table
before its rounds, and the entry forwarding phase (64 pages) and the merge
window phase (1,280 pages) flush and judge their own pages as they end. The
hand copy of top 8 was matched to the cell that the sign-off command's
mutated netlist changes (only item 4's term of the slot choice), since a
broader copy also failed an earlier phase. On the copies:

* top 6: ``entry forwarding: page 00011f011 of slice 2: host 3 count 4,
  expected 6``
* top 8: ``merge window: page 00017a1d3 of slice 5: 0 slots used, expected
  1``
* top 93: ``merge window: page 0001917e9 of slice 4: host 6 present but
  never counted``

On the RTL every top run passes (``review`` 15.7 s). The sign-off command's
mutant check has not run on these benches yet, so the three stay listed
until the next make signoff call. The merge window reaches the cases of top
8 and 93 at one of its 20 steps, and nothing at the ports shows that the
sweep reached the merge, so a change of pipeline timing could leave the
check passing without reaching them. A phase that ends before a core reset
without a flush check of its own can still hide a fault.
