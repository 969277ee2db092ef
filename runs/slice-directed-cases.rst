slice-directed-cases
====================

The slice bench has two new directed runs, ``+test=r18`` and
``+test=flush_done``. Both watch the table port through a model of the
spine's two request slots. Every beat that the slice sends waits in a slot
until its credit is returned, and it leaves the table port in that cycle.
Holding the port withholds the credits. The bench can also let a set number
of beats pass and then hold the port again.

Evict and refetch
-----------------

Finding R18 of the *Restharrow-HAT design review* had no directed case. Each
of the 24 rounds of ``+test=r18`` uses a set of its own. Lines V and W are
filled in that order, so V is the least recently used way. A miss on a third
line B evicts V, and the next record, 0 to 7 cycles later, is for V. It misses
and evicts W. Rounds 0 to 7 leave the port ready, and rounds 8 to 15 hold it
for 40 cycles from the miss on B. In rounds 16 to 23 two fill reads to other
sets first take both request credits, so both misses wait in the slice
before any of their requests leaves. The order at the port is judged against
these rules:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Source
   * - The two beats of a writeback leave as beat 0 and then beat 1, ahead
       of the fill read of the miss that evicted the line, with that miss's
       index.
     - *Restharrow-HAT interface specification*, section Handshakes (table
       requests)
   * - The writeback of a line leaves before any later fill read of that
       line.
     - *Restharrow-HAT interface specification*, section Where requests
       meet (writeback and re-fill of one line)
   * - Requests leave in the order of their misses, each writeback just
       ahead of its fill read.
     - *Restharrow-HAT specification*, section Table requests
   * - After a flush, the entries of V hold the counts from before and after
       the eviction, compared exactly.
     - *Restharrow-HAT interface specification*, section Where requests
       meet (writeback and re-fill of one line)

The interface specification alone does not order the requests of one miss
against those of the next, and it does not say that a writeback sits right
ahead of its fill read. The third rule therefore rests on the
*Restharrow-HAT specification*. Every round gave the same order. Rounds 16
to 23 show the two fill reads sent ahead (``fillA``) first:

::

   r18 round 0: gap 0, port ready, order V0/0 V1/0 fillB/0 W0/1 W1/1 fillV/1
   r18 round 8: gap 0, port held, order V0/0 V1/0 fillB/0 W0/1 W1/1 fillV/1
   r18 round 16: gap 0, port held, order fillA fillA V0/2 V1/2 fillB/2 W0/3 W1/3 fillV/3
   cycle 5685: r18 compared 704 pages (0 folded totals within bounds)

End of a flush
--------------

The slice pulses ``flush_done`` once it has sent every beat of the flush to
the spine, and the pulse does not wait for the table port (*Restharrow-HAT
interface specification*, section Slice ports, and *Restharrow-HAT
specification*, section Flush). ``+test=flush_done`` runs seven flushes. In
the held cases the port lets all but the last one or two beats of the flush
pass and is then held. Each case checks the following:

* ``flush_done`` pulses once, and only after the slice has sent both write
  beats of every line that was resident when the flush started.
* With the port held, it pulses while the held beats still wait. The bench
  allows 1,000 cycles from the last beat, a limit of its own, because the
  specification gives no bound.
* Once the port is ready again, the held beats leave within 100 cycles. Every
  resident line leaves exactly once, as beat 0 and then beat 1, with index 0.
* The table then holds every count (exact comparison). The case with a
  record offered during the flush leaves this to the closing flush. In two
  cases every flushed line is fetched again without an eviction, so the flush
  left it invalid.
* A record offered during the flush is taken after ``flush_done`` while beats
  still wait, and its fill read leaves after the last beat of the flush.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 14 14 12

   * - Case
     - Lines
     - Write beats
     - Waiting at ``flush_done``
     - Left the port after ``flush_done``
     - Cycles from the last beat
   * - Empty flush, port held
     - 0
     - 0
     - 0
     - 0
     -
   * - One line in set 63, port held throughout
     - 1
     - 2
     - 2
     - 2
     - 2
   * - Sixteen lines, record offered during the flush
     - 16
     - 32
     - 2
     - 2
     - 7
   * - Sixteen more lines and that record's line, last beat held
     - 17
     - 34
     - 1
     - 1
     - 2
   * - Sixteen lines, port ready
     - 16
     - 32
     - 0
     - 0
     - 41
   * - Six fills outstanding at ``flush_start``
     - 22
     - 44
     - 2
     - 2
     - 42
   * - Every set and way
     - 128
     - 256
     - 2
     - 2
     - 2

The 41 and 42 cycles are the rest of the scan after the last dirty line.

::

   cycle 4112: flush_done after 256 of 256 write beats, beats waiting at the table port: 2
   cycle 4174: flush_done: lines flushed 128, write beats at the port 256, of them after flush_done 2
   cycle 4174: every line, last two beats held compared 1472 pages (0 folded totals within bounds)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Run
     - Runs
     - Result
   * - Open simulator, ``make bench-slice`` with ``SLICE_RUNS`` naming them
     - the 12 earlier runs, ``r18``, ``flush_done``
     - 14 passed
   * - The same bench, seeds 2, 3 and 4
     - ``r18``, ``flush_done``
     - 6 passed
   * - ``signoff run --only bench``, before the design description took
       the new runs
     - the 12 earlier runs of the design description
     - 15 of 15 items passed
   * - ``signoff run --only bench``, with ``r18`` and ``flush_done`` in the
       design description in place of the seed repeats ``random +seed=2``
       and ``c2 +seed=4``, which moved to the extra bench
     - the 12 runs of the design description, the two new ones among them
     - 15 of 15 items passed
   * - ``signoff run --only design,coverage``
     - the 12 runs, and the two new ones as an extra bench
     - passed, lines 100%, branches 100%

The new runs take 0.09 s and 0.16 s (5,866 and 5,857 cycles).

Bad inputs
----------

Four copies of the slice RTL, each with one change, ran both cases. The
RTL itself was not changed.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change in the copy
     - ``r18``
     - ``flush_done``
   * - A miss's fill read leaves ahead of its writeback
     - fails
     - passes
   * - The request queue serves the newer of two waiting misses first
     - fails from round 16
     - passes
   * - ``flush_done`` waits until both request credits are back
     - passes
     - fails
   * - ``flush_done`` pulses as soon as the scan ends
     - fails (its closing flush)
     - fails

The second copy reproduces the case of R18. V's fill read overtakes its
writeback and fetches stale entries:

::

   ERROR cycle 3579: fill read for line 0c90f0413, which is already pending or valid (index 0)
   ERROR cycle 3642: r18 round 16: the refetch of line 0c90f0413 left ahead of its writeback (fillA fillA W0/3 W1/3 fillV/3 V0/2 V1/2 fillB/2)

The third copy waits for the table port:

::

   ERROR cycle 1396: one line in the last set, both beats held at the port: no flush_done 1000 cycles after the last beat left the slice, with 2 beats at the table port

The fourth copy pulses ``flush_done`` before the last beats have left the
slice:

::

   ERROR cycle 1230: sixteen more lines, last beat held: flush_done after 30 write beats, but the 17 resident lines need 34

Not checked
-----------

The sign-off command's bench check runs only the runs of the design
description, which lists at most twelve. The two new runs took the places of
two seed repeats there, which now stand in the slice's sign-off
configuration as an extra bench, so that coverage and mutants still run
them but the bench check and a release do not. The mutant check and the
netlist simulations were not run separately with the new runs; the next
whole sign-off run of the slice runs them. The top-level rule of the
end of a flush (``CONTROL.FLUSH`` and three cycles of ``table_req_valid``
low) is not a slice matter and was not checked here.
