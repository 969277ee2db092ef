slice-engine-turns
==================

The slice bench's ``c2`` run failed on ten of twenty seeds: a merge hint of
page f903fda1b (seed 4) left the slice at cycle 1906 instead of about cycle
170. The completion engine always took the lowest ready pending index, and
in ``c2`` every record misses, so indices 0 to 2 were freed, taken again and
merged about every 13 cycles while index 6 waited with its merge hints owed
and its way reserved. A backlog of eight lines also took about 104 quiet
cycles, longer than the 64-cycle drain rule.

The engine now searches from the index after the one it served last, and a
page whose class equals its fetched class is visited in the same cycle as
the page before it, classified one cycle early into eight flops so that the
visit path stays short. The output load of the slice rose from 38 to 60 fF
in the same run, after the first top placement measured up to 58.3 fF on the
far legs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice bench, ten runs by seeds 1 to 20
     - 190 of 200
     - 200 of 200
   * - ``c2 +seed=4``, merge hint of f903fda1b
     - cycle 1906
     - cycle 200
   * - synthesized cells (registers)
     - 50,735 (11,997)
     - 52,207 (12,004)
   * - placed WNS before repair
     - -86.9 ps
     - -64.3 ps
   * - placed WNS, TNS, hold
     - +28.5, 0, +30.1 ps
     - +35.3, 0, +31.8 ps
   * - placed cells, SLVT
     - 70,146, 17.0%
     - 70,088, 14.7%
   * - utilization at the outline, placed
     - 61.9%, 68.9%
     - 62.0%, 68.2%

The slice's abstract grew from 117.72 x 153.9 um to 118.368 x 154.71 um,
which the top's floorplan takes up by derivation. Not checked in this run:
equivalence, mutants and four-state runs of the new RTL.
