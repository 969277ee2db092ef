signoff-final
=============

``make signoff SIGNOFF_FLAGS=--record`` in one call, on a clean checkout of
commit ``b125172`` with an empty build folder, on 2026-12-26 from 04:38 to
06:40 UTC (run on CPUs given by ``SLICE_CPUS=0-3,12-14 TOP_CPUS=0-3,12-14
FLAT_CPUS=4-14 FLAT_THREADS=4 THREADS=10``; the flow pins its own thread
count, so these change no result). It rebuilt both levels from the RTL to
GDS, ran the sign-off command on the slice and then on the top, and then
the project's own checks. The layout is the one of run record
*top-far-legs*, second attempt: the flow repeats exactly at its pinned
thread count, and the stages gave the same figures.

Verdict lines
-------------

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  crossings    2 of 2 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  macros       11 of 11 items passed, 198 s
    PASS  bench        15 of 15 items passed, 269 s
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  corners      11 of 11 items passed, 307 s
    PASS  coverage     4 of 4 items passed, 374 s
    PASS  routing      6 of 6 items passed, 649 s
    PASS  gatesim      24 of 24 items passed, 663 s
    PASS  drc          3 of 3 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  power        3 of 3 items passed, 794 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  exceptions   3 of 3 items passed, 869 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  clocks       10 of 10 items passed, 870 s
    PASS  sdc          20 of 20 items passed, 870 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS attribution_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    5 of 5 items passed, 113 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  rtl          6 of 6 items passed, 189 s
    PASS  bench        16 of 16 items passed, 395 s
    PASS  parasitics   3 of 3 items passed, 418 s
    OPEN  electrical   7 of 13 items passed, 419 s
    PASS  slack        36 of 36 items passed, 425 s
    PASS  corners      11 of 11 items passed, 426 s
    PASS  macros       7 of 7 items passed, 439 s
    PASS  coverage     5 of 5 items passed, 441 s
    PASS  power        4 of 4 items passed, 587 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 695 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  exceptions   3 of 3 items passed, 1580 s
    PASS  clocks       16 of 16 items passed, 1581 s
    PASS  constrained  19 of 19 items passed, 1581 s
    PASS  sdc          21 of 21 items passed, 1583 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 2688 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN restharrow_hat (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, fau

The open item, under the pending rows of ``signoff/pending``::

    352:        fail slew/func/SS: 5 pins over; worst u_slice_3/rsp_data[71] 0.396 ns (at most 0.3198), u_slice_3/rsp_data[123] 0.384 ns (at most 0.3198) [open: 5 pins over the 320 ps limit at SS, worst u
    353:        fail slew/func/TT: 5 pins over; worst u_slice_3/rsp_data[71] 0.3874 ns (at most 0.3198), u_slice_3/rsp_data[123] 0.3633 ns (at most 0.3198) [open: 5 pins over the limit at TT, worst u_slic
    354:        fail slew/func/FF: 4 pins over; worst u_slice_3/rsp_data[71] 0.3829 ns (at most 0.3198), u_slice_3/rsp_data[123] 0.3518 ns (at most 0.3198) [open: 4 pins over the limit at FF, worst u_slic
    355:        fail slew/shift/SS: 5 pins over; worst u_slice_3/rsp_data[71] 0.396 ns (at most 0.3198), u_slice_3/rsp_data[123] 0.384 ns (at most 0.3198) [open: the same 5 pins as in the functional mode 
    356:        fail slew/shift/TT: 5 pins over; worst u_slice_3/rsp_data[71] 0.3874 ns (at most 0.3198), u_slice_3/rsp_data[123] 0.3633 ns (at most 0.3198) [open: the same 5 pins as in the functional mod
    357:        fail slew/shift/FF: 4 pins over; worst u_slice_3/rsp_data[71] 0.3829 ns (at most 0.3198), u_slice_3/rsp_data[123] 0.3518 ns (at most 0.3198) [open: the same 4 pins as in the functional mod

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, worst of both modes and three corners
     - +16.3 ps (func SS)
     - +12.6 ps (func SS)
   * - hold slack
     - +11.9 ps (FF)
     - +8.7 ps (FF)
   * - static drop
     - 0.902% (6.3 mV)
     - 1.435% (10.0 mV), VDD at the centre of u_slice_6
   * - clock skew
     - 51.4 ps
     - 35.9 ps
   * - placed cells
     - 62,890
     - 52,534
   * - synthesized cells
     - 52,198
     - 35,366
   * - cell area
     - 9,554.0 um2
     - 9,830.7 um2
   * - power on the workload
     - 108.2 mW
     - 885.1 mW, the eight slices counted at their own run's power
   * - DRC markers judged
     - 0 (39 of 192 windows)
     - 0 (632 of 3,160 windows)

Notes that the command printed and that bear on the figures: the DRC deck
ran on a sample of windows at each level (the ``--seed`` option draws
others), and 64,019 markers at the slice and 640,781 at the top lie in rules
that stock blocks break too, which it does not judge; asap7 has no LVS deck,
so the GDS's metal and vias were traced to the pins; the register files
have typical views only, so the paths through them, the power and the drop
are estimates; the equivalence of the slice rests on 20,000 random cycles
for 93 of 37,689 compare points.

Mutants that survived the bench and that the command names (the mutant
check passed at 93.3% of all and 85.0% of control mutants at the slice):
at the slice, survivor 6 (an inverted clock-gate clock in
``rtl/clock_gate.sv``), 92 (``s1_set_select`` stuck in ``s1_lru``), 97
(``engine_index == s4_index`` stuck at 1) and 104 (``s2_valid && s2_hit``
stuck at 1); at the top, survivor 19 (a tag RAM forwarding bit of slice 5
stuck at 0), 27 (``s3_valid`` of slice 6 stuck at 0 in the drain term) and
94 (``store_first`` of slice 4's hint queue stuck at 1). None of them has a
better test yet; they are listed as misses.

Own checks
----------

Each own check ran after both sign-off runs, and every one passed; the
call ended ``signoff: the command and every own check ran`` with exit 0,
after 121 minutes. Their summary lines::

    targets: PASS slice outline utilization 62.41% (...), target 62.0 +- 1.0%
    targets: PASS slice final utilization 68.31% (...), limit 75.0%
    targets: PASS slice SLVT share 23.48% (14769 of 62890 cells), limit 32%
    targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
    targets: PASS top SLVT share 19.04% (10003 of 52534 cells, slices left out), limit 32%
    targets: PASS assembled SLVT share 23.06% (128155 of 555654 cells, top and 8 slices), limit 32%
    xcheck: slice PASS
    xcheck: top PASS
    scan-shift attribution_slice: PASS (4 of 4 chains, 12004 flops, 0 other faults, 3 s)
    scan-shift restharrow_hat: PASS (37 of 37 chains, 112459 flops, 0 other faults, 10 s)
    flat-summary: PASS no negative slack in any group, every loaded driver annotated, skew within 120 ps, in every mode and corner
    correlation: attribution_slice, worst setup 9.6 ps on the flow's extraction, 17.8 ps on the open one; on its 10 worst endpoints the flow reads from -10.9 to -5.4 ps more slack
    correlation: restharrow_hat, worst setup 17.2 ps on the flow's extraction, 22.9 ps on the open one; on its 10 worst endpoints the flow reads from -14.5 to 17.2 ps more slack
    cells: 126394 of 126394 instances classified, 62890 counted cells
    cells: 0 cells drive nothing
    cells: 234884 of 234884 instances classified, 52534 counted cells
    cells: 14 cells drive nothing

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
     - +12.6
     - +25.5
     - 90.1
   * - func
     - FF
     - +116.8
     - +8.7
     - 79.6
   * - shift
     - SS
     - +268.3
     - +25.5
     - 90.1
   * - shift
     - FF
     - +320.0
     - +8.7
     - 79.6

The figures by group are in the timing notes, section Figures by group.
The 14 buffers of the top that drive nothing are listed as open in run
record *cells-by-function*. The flat sessions took about 8 minutes each,
two at a time.

Release runs
------------

After the call and ``make handoff``, ``signoff run --release`` ran at each
level on the same build, each with an ``--out`` of its own (06:41 to 07:44
UTC, one after the other). Under the release bars an open item fails, and
the record check compares the figures with ``runs/signoff.csv`` of the
call.

Slice, ``SIGNOFF PASS``::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS attribution_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``SIGNOFF FAIL`` on the open slew rows alone::

    FAIL  electrical   7 of 13 items passed, 377 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL restharrow_hat (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, f

Every other check of the top passed under the release bars, 29 in all.
