signoff-closed
==============

``make signoff SIGNOFF_FLAGS=--record`` in one call, on a clean checkout of
commit ``eff714e`` with an empty build folder, on 2026-12-26 from 11:02 to
13:23 UTC (run on CPUs given by ``SLICE_CPUS=0-7 TOP_CPUS=0-7 FLAT_CPUS=0-7
FLAT_THREADS=4 THREADS=8``; the flow pins its own thread count, so these
change no result). It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the slice and then on the top, and then the project's
own checks. The layout is the fifth attempt's of run record
*top-far-legs*: the final DEF of each level is the same file as the one
built and checked there.

Verdict lines
-------------

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  crossings    2 of 2 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  macros       11 of 11 items passed, 316 s
    PASS  bench        15 of 15 items passed, 515 s
    PASS  coverage     4 of 4 items passed, 556 s
    PASS  power        3 of 3 items passed, 781 s
    PASS  drc          3 of 3 items passed, 837 s
    PASS  gatesim      24 of 24 items passed, 860 s
    PASS  routing      6 of 6 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  rtl          7 of 7 items passed, 1081 s
    PASS  exceptions   3 of 3 items passed, 1107 s
    PASS  clocks       10 of 10 items passed, 1108 s
    PASS  constrained  19 of 19 items passed, 1108 s
    PASS  sdc          20 of 20 items passed, 1109 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS attribution_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  crossings    5 of 5 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  grid         7 of 7 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  corners      11 of 11 items passed, 484 s
    PASS  slack        36 of 36 items passed, 485 s
    PASS  coverage     5 of 5 items passed, 634 s
    PASS  macros       7 of 7 items passed, 676 s
    PASS  lvs          7 of 7 items passed, 780 s
    PASS  rtl          6 of 6 items passed, 800 s
    PASS  bench        16 of 16 items passed, 815 s
    PASS  power        4 of 4 items passed, 976 s
    PASS  gatesim      24 of 24 items passed, 1262 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  routing      6 of 6 items passed, 1468 s
    PASS  exceptions   3 of 3 items passed, 1814 s
    PASS  clocks       16 of 16 items passed, 1815 s
    PASS  constrained  19 of 19 items passed, 1815 s
    PASS  sdc          21 of 21 items passed, 1816 s
    PASS  mutants      2 of 2 items passed, 2731 s
    PASS  drc          3 of 3 items passed, 3614 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS restharrow_hat: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` was empty, so nothing was open under a pending row.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, worst of both modes and three corners
     - +16.3 ps (func SS)
     - +32.4 ps (func SS)
   * - hold slack
     - +11.9 ps (FF)
     - +10.1 ps (FF)
   * - worst slew, against its limit
     - 266.9 ps of 320 ps (``rebuffer12145/A``, SS)
     - 298.7 ps of 305.0 ps (``u_slice_3/scan_en``, SS)
   * - static drop, VDD and VSS
     - 0.79% and 0.90% (6.3 mV)
     - 1.43% (10.0 mV) and 1.28%
   * - clock skew
     - 51.4 ps
     - 27.9 ps
   * - placed cells
     - 62,890
     - 48,949
   * - synthesized cells
     - 52,198
     - 35,366
   * - cell area
     - 9,554.0 um2
     - 9,515.6 um2
   * - wire length
     - 615,240 um
     - 1,451,200 um
   * - power on the workload
     - 108.2 mW
     - 884.7 mW, the eight slices counted at their own run's power
   * - DRC markers judged
     - 0 (39 of 192 windows)
     - 0 (632 of 3,160 windows)

Notes that the command printed and that bear on the figures: the DRC deck
ran on a sample of windows at each level (the ``--seed`` option draws
others), and 622,430 markers at the top lie in 15 rules that stock blocks
break too, which it does not judge; asap7 has no LVS deck, so the GDS's
metal and vias were traced to the pins; the register files have typical
views only, so the paths through them, the power and the drop are
estimates; nets with a non-default rule were held to the LEF's spacing, not
to that rule's.

Mutants
-------

The mutant check passed at both levels (slice: 93.3% of all and 90.0% of
control mutants by the design's own bench). The survivors that it names:

* slice 6, 92 and 104, which change no output (run record
  *mutants-survivors*); slice 97 is now caught by ``pending``.
* top 19, which changes no output; top 27 and 94 are now caught by
  ``review2`` and ``review``.
* top 6 (a forwarding bit of slice 2's entry wrapper stuck at 0), 8 (an
  occupied flag of slice 5's merge plan stuck at 1) and 93 (slice 4's
  ``merge_valid`` inverted in a lane's staged clear). ``review`` caught all
  three at ``b125172``. The hint queue phase that ``47e47cd`` added at the
  end of ``review`` starts each of its rounds with a core reset, after
  which the bench takes the table as its reference, so what the slices held
  never reached the closing compare. ``review`` now judges the table before
  those rounds and after its forwarding and merge window phases, and fails
  on hand mutated copies of all three (run record *mutants-survivors*). The
  mutant check runs again at the next make signoff call, and until then the
  three stay listed as misses of this run.

Own checks
----------

Each own check ran after both sign-off runs, and every one passed; the
call ended with exit 0 after 142 minutes. Their summary lines::

    targets: PASS slice outline utilization 62.41% (cells 8509.4, taps 73.9, macros 2481.2 um2 before placement repair, 12004 scan input ties of 525.1 um2 left out), target 62.0 +- 1.0%
    targets: PASS slice final utilization 68.31% (cells 9554.0, taps 73.9, macros 2481.2 um2, fill and decap 5139.9 um2 left out), limit 75.0%
    targets: PASS slice SLVT share 23.48% (14769 of 62890 cells), limit 32%
    targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
    targets: PASS top SLVT share 17.66% (8642 of 48949 cells, slices left out), limit 32%
    targets: PASS assembled SLVT share 22.97% (126794 of 552069 cells, top and 8 slices), limit 32%
    xcheck: slice PASS
    xcheck: top PASS
    scan-shift attribution_slice: PASS (4 of 4 chains, 12004 flops, 0 other faults, 4 s)
    scan-shift restharrow_hat: PASS (37 of 37 chains, 112459 flops, 0 other faults, 14 s)
    flat-summary: PASS no negative slack in any group, every loaded driver annotated, skew within 120 ps, in every mode and corner
    correlation: attribution_slice, worst setup 9.6 ps on the flow's extraction, 17.8 ps on the open one; on its 10 worst endpoints the flow reads from -10.9 to -5.4 ps more slack
    correlation: restharrow_hat, worst setup 18.5 ps on the flow's extraction, 31.2 ps on the open one; on its 10 worst endpoints the flow reads from -19.4 to 5.5 ps more slack
    cells: 126394 of 126394 instances classified, 62890 counted cells
    cells: 0 cells drive nothing
    cells: 231921 of 231921 instances classified, 48949 counted cells
    cells: 0 cells drive nothing

Flat timing, both levels with their sign-off netlists and parasitics (each
slice's SPEF read with ``-path``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Skew across both levels
   * - func
     - SS
     - +16.3
     - +25.3
     - 86.9
   * - func
     - FF
     - +144.4
     - +10.1
     - 61.0
   * - shift
     - SS
     - +243.8
     - +25.3
     - 86.9
   * - shift
     - FF
     - +304.8
     - +10.1
     - 61.0

The figures by group are in the timing notes, section Figures by group.
The flat sessions took about 8 minutes each, two at a time. 196 drivers
have no parasitics, none of them with a load (36 unloaded carry outputs of
full adders at the top and 20 in each slice instance).

Hand-off
--------

``make handoff`` and ``make handoff-flat`` then ran on the same build, in
about a minute each on four CPUs, and read every view back::

   handoff: restharrow_hat_gds: gds-check: PASS restharrow_hat 391.104 x 782.840 um, 1255591 instances, 8 of attribution_slice
   handoff: restharrow_hat_compare_SS: PASS 2308 slacks compared, largest difference 15.71 ps, 0 problems
   handoff: restharrow_hat_compare_TT: PASS 2308 slacks compared, largest difference 12.07 ps, 0 problems
   handoff: restharrow_hat_compare_FF: PASS 2308 slacks compared, largest difference 9.09 ps, 0 problems
   handoff: restharrow_hat_flat_func_SS: PASS 2308 slacks compared, largest difference 15.71 ps, 0 problems
   handoff: every view read back, see build/handoff/check and build/handoff/MANIFEST.txt

Release runs
------------

After the call and ``make handoff``, ``signoff run --release`` ran at each
level on the same build, each with an ``--out`` of its own, side by side
(13:26 to 14:21 UTC). Under the release bars an open item fails, and the
record check compares the figures with ``runs/signoff.csv`` of the call.

Slice::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS attribution_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  drc          3 of 3 items passed, 3286 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS restharrow_hat: 30 passed; not applicable: frozen, antenna, rebuilt, faults
