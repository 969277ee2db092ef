mutants-first
=============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic from the RTL, at each level. At the top the slice's RTL is
drawn too, through its eight instances. The first top run caught 25 of 30,
under the bar of 26, because the bench left the memory wrappers' same-cycle
forwarding, one merge lane's slot placement, one set's reservation and the
LRU update of two slices unexercised.

New phases in the top bench's review run forward entry writes to same-cycle
reads in every slice and offset, sweep clears and cold reads across the beat
merge, and check the victim and refetch of every set after LRU-changing
hits. The slice bench's pending run sweeps single records over the two
merge cycles with the host in each slot, and its hints run hits completed
pages that still owe their merge hints. No run was added.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - top
     - 25 of 30
     - 28 of 30
     - 16 of 20
     - 19 of 20
   * - slice
     - 27 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20

Survivors that remain, each read against the RTL but not proved:

* top 19, a tag bit of the tag wrapper's forwarding stuck at 0. The
  forwarded bits belong to the way that the miss in S2 has just reserved,
  and no compare or victim choice reads that way.
* top 27, the completion engine's drain test ignoring S3. The engine then
  starts its page visits up to two cycles early, and the visits still wait
  for S4 and S5, so only the timing of merge hints moves.
* top 94, a hint-queue slot enabled while the tail points at it. That harms
  a stored hint only with all eight slots full, and the record hold keeps
  the queue at about seven.
* slice survivors: an inverted clock on one delta register (the value shows
  half a cycle early, and every reader has forwarding or a busy check), one
  stage of a one-hot set-select chain that is always 0 there, a stray write
  to a pending line's entry macro that completion overwrites, and the early
  dirty mark of R17, which changes no output because every valid way is
  already dirty.

Runs: the sign-off command's mutant check at both levels on the RTL of
commit bf5317d with the benches of commit 9c04861. The top check took about
22 minutes on four threads and the slice check about four.
