release-1.2
===========

``make signoff SIGNOFF_FLAGS=--record`` in one call, on a clean checkout of
commit ``250fb42`` with an empty build folder, on 2026-12-27 from 02:30
UTC (run on CPUs given by ``SLICE_CPUS=0-7 TOP_CPUS=0-7 FLAT_CPUS=0-7
FLAT_THREADS=4 THREADS=8``; the flow pins its own thread count, so these
change no result). It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the slice and then on the top, and then the project's
own checks. The final DEF of each level is the same file as that of the
development build r13d (run record *slice-budgets-sites*).

Verdict lines
-------------

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  bench        15 of 15 items passed, 282 s
    PASS  crossings    2 of 2 items passed, 311 s
    PASS  macros       11 of 11 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 506 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  slack        36 of 36 items passed, 509 s
    PASS  corners      11 of 11 items passed, 509 s
    PASS  coverage     4 of 4 items passed, 513 s
    PASS  routing      6 of 6 items passed, 691 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  gatesim      24 of 24 items passed, 863 s
    PASS  rtl          7 of 7 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  power        3 of 3 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  exceptions   3 of 3 items passed, 1094 s
    PASS  clocks       10 of 10 items passed, 1094 s
    PASS  constrained  19 of 19 items passed, 1095 s
    PASS  sdc          20 of 20 items passed, 1096 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attribution_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    5 of 5 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  grid         7 of 7 items passed, 229 s
    PASS  macros       7 of 7 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 519 s
    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        36 of 36 items passed, 523 s
    PASS  corners      11 of 11 items passed, 523 s
    PASS  bench        16 of 16 items passed, 569 s
    PASS  rtl          6 of 6 items passed, 597 s
    PASS  coverage     5 of 5 items passed, 628 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  power        4 of 4 items passed, 1201 s
    PASS  gatesim      24 of 24 items passed, 1270 s
    PASS  routing      6 of 6 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 1632 s
    PASS  exceptions   3 of 3 items passed, 1870 s
    PASS  clocks       16 of 16 items passed, 1871 s
    PASS  constrained  19 of 19 items passed, 1871 s
    PASS  sdc          21 of 21 items passed, 1872 s
    PASS  mutants      2 of 2 items passed, 2744 s
    PASS  drc          3 of 3 items passed, 3790 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS restharrow_hat: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` was empty, so nothing was open under a pending row.
The record check is not applicable in a ``--record`` run; the release runs
below compare with the record that this call wrote.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Release 1.1 (``eff714e``), slice and top
   * - setup slack, worst of both modes and three corners
     - +13.1 ps (func SS)
     - +10.7 ps (func SS)
     - +16.3 ps and +32.4 ps
   * - hold slack
     - +11.9 ps (FF)
     - +9.6 ps (FF)
     - +11.9 ps and +10.1 ps
   * - worst slew, against its limit
     - 255.0 ps of 320 ps (``rebuffer12565/A``, SS)
     - 304.2 ps of 320 ps (a hint queue register's D pin, SS)
     - 266.9 ps of 320 ps and 298.7 ps of 305.0 ps
   * - static drop, VDD and VSS
     - 0.77% and 0.84% (5.9 mV)
     - 1.44% (10.0 mV) and 1.29%
     - 0.79% and 0.90%; 1.43% and 1.28%
   * - clock skew
     - 43.5 ps
     - 39.8 ps
     - 51.4 ps and 27.9 ps
   * - port register skew, worst (limit 37.0 ps)
     - 
     - 23.2 ps (head 7's ``port_valid``, func SS)
     - 
   * - placed cells
     - 63,251
     - 52,890
     - 62,890 and 48,949
   * - synthesized cells
     - 51,386
     - 34,832
     - 52,198 and 35,366
   * - cell area
     - 9,596.8 um2
     - 9,840.0 um2
     - 9,554.0 um2 and 9,515.6 um2
   * - wire length
     - 619,486 um
     - 1,462,485 um
     - 615,240 um and 1,451,200 um
   * - power on the workload
     - 108.5 mW
     - 887.4 mW, the eight slices counted at their own run's power
     - 108.2 mW and 884.7 mW
   * - DRC markers judged
     - 0 (39 of 192 windows)
     - 0 (632 of 3,160 windows)
     - 0 and 0

Figures that moved from release 1.1, and why:

* The slice's setup (+16.3 to +13.1 ps) moved with the placement of the
  new pin plan, which keeps the pins off the top's strap columns; the worst
  path is inside the slice (a register file to ``merge_delta[177]``), not
  at a pin. Its synthesized count fell to 51,386 with the new budgets.
* The top's setup (+32.4 to +10.7 ps) is on ``hint_ready`` into the hint
  port's ``hint_transfer``: its early clock arrival comes 71.7 ps before
  the late arrival of the input budgets' reference register (the OCV
  derates on both), and the path from the port takes 210.7 ps to a D pin
  at a slew of 98.5 ps. The same input read +20.9 ps at r12f; the path
  moved with the layout, not with a budget.
  The head inputs, which fell to +3.7 ps when the tree began to balance
  the slices by their mean insertion, are at +17.4 ps and more, after the
  tree stage's delay of their ``port_valid`` clocks and the ECO's removal
  of hold buffers that setup-short paths no longer need.
* The top's hold (+10.1 to +9.6 ps) is on a head 2 record input at FF,
  whose port register the tree clocks later than before.
* The top's cell area grew 324 um2 (3,941 cells), from closing the top
  against the budget views and from balancing the slices: delay buffers
  at each slice's pin and the repairs that the new budgets asked for.
* The worst slew at the top moved from ``u_slice_3/scan_en`` (298.7 ps of
  the 305.0 ps its view allows) to a hint queue register (304.2 ps of
  320 ps); no pin is over its limit.

Notes that the command printed and that bear on the figures: the DRC deck
ran on a sample of windows at each level (the ``--seed`` option draws
others), and 616,373 markers at the top lie in 15 rules that stock blocks
break too, which it does not judge; asap7 has no LVS deck, so the GDS's
metal and vias were traced to the pins; the register files have typical
views only, so the paths through them, the power and the drop are
estimates; nets with a non-default rule were held to the LEF's spacing, not
to that rule's.

Mutants
-------

The mutant check passed at both levels (slice: 93.3% of all and 90.0% of
control mutants by the design's own bench; top: 96.7% and 100%). The
survivors that it names:

* slice 6, 92 and 104, which change no output (run record
  *mutants-survivors*);
* top 19, which changes no output (the same record). Top mutants 6, 8 and
  93, which survived at release 1.1, are caught by the revised ``review``
  test.

Own checks
----------

The call ended with exit 1 at 05:07 UTC (157 minutes), naming two failed
steps, ``flat-timing`` and ``site-legs``. The summary lines of the checks
that passed::

    targets: PASS slice outline utilization 62.44% (cells 8443.8, taps 73.7, macros 2481.2 um2 before placement repair, 12004 scan input ties of 525.1 um2 left out), target 62.0 +- 1.0%
    targets: PASS slice final utilization 68.98% (cells 9596.8, taps 73.7, macros 2481.2 um2, fill and decap 4985.3 um2 left out), limit 75.0%
    targets: PASS slice SLVT share 26.75% (16917 of 63251 cells), limit 32%
    targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
    targets: PASS top SLVT share 18.54% (9806 of 52890 cells, slices left out), limit 32%
    targets: PASS assembled SLVT share 25.97% (145142 of 558898 cells, top and 8 slices), limit 32%
    xcheck: slice PASS
    xcheck: top PASS
    scan-shift attribution_slice: PASS (4 of 4 chains, 12004 flops, 0 other faults, 6 s)
    scan-shift restharrow_hat: PASS (37 of 37 chains, 112459 flops, 0 other faults, 14 s)
    correlation: attribution_slice, worst setup 8.2 ps on the flow's extraction, 12.9 ps on the open one; on its 10 worst endpoints the flow reads from -4.6 to -0.6 ps more slack
    correlation: restharrow_hat, worst setup 19.4 ps on the flow's extraction, 10.7 ps on the open one; on its 10 worst endpoints the flow reads from -6.5 to 18.7 ps more slack
    cells: 127970 of 127970 instances classified, 63251 counted cells
    cells: 0 cells drive nothing
    cells: 234484 of 234484 instances classified, 52890 counted cells
    cells: 0 cells drive nothing

``site-legs`` failed on one site::

    site-legs: 2 site references beyond 10 ps of the spine's:
    site-legs:   u_slice_3 at SS: -10.9 ps from the spine's mean arrival
    site-legs:   u_slice_3 at FF: +11.3 ps from the spine's mean arrival

Every row of its legs and budgets tables holds, late and early, in both
modes at SS and FF. Its tables are those in *Slice port budgets* (the same
as the development build r13d's, captions aside): the worst margins on the
top's side are 26.9 ps late and 16.2 ps early, on the slice's side 30.0 ps
and 22.9 ps. Three attempts at ``u_slice_3``'s reference are described
there, in section What the margins show.

The correlation on the top's ten worst endpoints found the flow reading
head 6's ``port_valid`` 18.7 ps better than the open extraction, more than
the 16 ps margin to which the route stage repairs setup.

``flat-timing`` failed because the kernel stopped one of its four
sessions (``shift`` at SS) for lack of memory: at 04:42 UTC the two
``--release`` runs were started beside the call's last checks, to save
time, and together they used the machine's 47 GB. The kernel stopped the
top's release run as well, and the slice's was stopped by hand; both were
started again after the call (section Release runs). The other three
sessions completed. ``make flat-timing`` was run again alone on the same
build after the call (05:09 to 05:30 UTC), which ran the missing session
and the summary::

    flat-summary: PASS no negative slack in any group, every loaded driver annotated, skew within 120 ps, in every mode and corner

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
     - +10.7
     - +24.2
     - 53.9
   * - func
     - FF
     - +146.3
     - +9.6
     - 52.0
   * - shift
     - SS
     - +196.4
     - +24.2
     - 53.9
   * - shift
     - FF
     - +281.4
     - +9.6
     - 52.0

The skew fell from 86.9 ps and 61.0 ps at release 1.1, since the slices
are balanced to their mean insertion. 199 drivers have no parasitics, none
of them with a load.

Hand-off
--------

``make handoff`` ran after the call on the same build and failed on one
check, the read-back of the top's abstract against the L outline of the
RTL freeze, which ``flow/handoff.mk`` states (its notch at x 195.552 to
391.104 um and y 391.420 to 782.840 um)::

    lef-check: FAIL obstruction_M4 228468.3 um2 blocked of the L's 228081.5, 0.0 um2 in the notch
    lef-check: FAIL pin_edges west 208, south 208, north 249
    lef-check: stray pin clk on M4 at 194.902 391.344
    lef-check: 9 failed

(the same line for M5 to M7). The top's outline shrank with the slice's
to 390.204 x 780.680 um, with its notch at x 195.102 and y 390.340 um, so
the abstract blocks area outside the frozen L and its pins on the inner
edges stand off the frozen edges. The check is right to fail: the outline
is not the frozen one (section What failed or went unchecked). ``make -k
handoff`` then built and read back every other view, and ``make
handoff-flat`` (with ``-k`` for the same reason) ran the flat port
sessions::

    read-back: PASS link restharrow_hat.v: 234484 instances, 1233 ports, every master timed
    read-back: PASS parasitics restharrow_hat_SS.spef: 39 drivers without parasitics, 39 of them without load, 0 partly annotated
    gds-check: PASS attribution_slice 118.044 x 154.170 um, 967671 instances, build/handoff/gds/attribution_slice.gds
    gds-check: PASS restharrow_hat 390.204 x 780.680 um, 1245097 instances, 8 of attribution_slice, build/handoff/gds/restharrow_hat.gds
    compare: PASS SS, 2308 slacks compared, largest difference 13.47 ps against 20.0 ps, 0 problems
    compare: PASS TT, 2308 slacks compared, largest difference 10.65 ps against 20.0 ps, 0 problems
    compare: PASS FF, 2308 slacks compared, largest difference 8.12 ps against 20.0 ps, 0 problems
    compare: model against flat at SS
    compare: PASS SS, 2308 slacks compared, largest difference 13.47 ps against 20.0 ps, 0 problems

(the path of each comparison's file left out), and the like for every corner, constraint file and netlist of both
levels. The manifest names 29 views of ``250fb42`` and notes that the
checkout's tree was modified (the renewed ``runs/signoff.csv`` and the top's
picture, which the call writes).

Release runs
------------

``signoff run --release`` at each level, each with an ``--out`` of its
own, was first started at 04:42 UTC beside the call's last checks, which
ran the machine out of memory (section Own checks): the kernel stopped the
top's run and the slice's was stopped by hand. Both were started again at
05:07 UTC, after the call, with ``-j 4`` at the slice and ``-j 6`` at the
top to leave memory for ``make handoff`` and the flat sessions beside
them. Under the release bars an open item fails, and the record check
compares the figures with ``runs/signoff.csv`` of the call.

Slice (05:07 to 05:40 UTC)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  crossings    2 of 2 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 436 s
    PASS  electrical   13 of 13 items passed, 796 s
    PASS  parasitics   3 of 3 items passed, 799 s
    PASS  corners      11 of 11 items passed, 800 s
    PASS  slack        36 of 36 items passed, 801 s
    PASS  bench        15 of 15 items passed, 869 s
    PASS  routing      6 of 6 items passed, 976 s
    PASS  coverage     4 of 4 items passed, 983 s
    PASS  rtl          7 of 7 items passed, 1027 s
    PASS  macros       11 of 11 items passed, 1480 s
    PASS  exceptions   3 of 3 items passed, 1525 s
    PASS  constrained  19 of 19 items passed, 1526 s
    PASS  clocks       10 of 10 items passed, 1526 s
    PASS  sdc          20 of 20 items passed, 1527 s
    PASS  power        3 of 3 items passed, 1673 s
    PASS  drc          3 of 3 items passed, 1726 s
    PASS  ir           2 of 2 items passed, 1764 s
    PASS  gatesim      24 of 24 items passed, 1817 s
    PASS  mutants      2 of 2 items passed, 1968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS attribution_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check names a survivor that the call's run did not: slice
mutant 2, bit 0 of ``added_increment | item_increment[i]`` stuck at 1 in
lane 3's ``slot_result`` (``rtl/entry_merge_apply.sv``, line 63). A release
counts only the design's own bench; the call's run also counted the
project's other benches, one of which catches it. It needs a case in the
slice's own bench, which was not written in this work.

Top: the run had not ended when this record was written; every check
that had ended by 06:12 UTC (through ``sdc`` at 2,376 s; ``mutants`` and ``drc`` still running) passed. Its
verdict is not on record here.

What failed or went unchecked
-----------------------------

* ``u_slice_3``'s clock reference, -10.9 ps at SS and +11.3 ps at FF
  against 10 ps; ``make site-legs`` fails on it.
* The slice's outline is 118.044 x 154.170 um, against 118.368 x 154.710
  um at the RTL freeze, since the core is sized at 62% utilization from
  the synthesized area and the synthesis against the new budgets is
  smaller; the work asked the slice to keep its outline. The top's outline
  followed (390.204 x 780.680 um against 391.104 x 782.840 um). The
  hand-off's abstract check holds the top to the frozen notch and fails
  (section Hand-off).
* The top's setup (+10.7 ps) and hold (+9.6 ps) are below release 1.1's
  (+32.4 ps and +10.1 ps), section Figures.
* The flow reads one head input 18.7 ps better than the open extraction,
  over the route stage's 16 ps margin.
* ``make flat-timing`` did not pass inside the call (above), a fault of
  how the runs were scheduled, not of the design.
* Slice mutant 2 survives the slice's own bench in the release run; no
  case for it was written (section Release runs).
