release-1.4
===========

Release 1.3's layout left three slice clock references and head 6's
extraction gap beyond their targets (run record *top-clock-references*),
so the top was laid out again. A clean
clone of ``5364a07`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record SLICE_CPUS=0-7 TOP_CPUS=0-7 FLAT_CPUS=0-7
FLAT_THREADS=4 THREADS=8`` from 21:41 UTC. It built the slice from
synthesis, byte for byte as release 1.2's (final DEF, GDS, views and the
top's synthesized netlist compared with release 1.3's build), the top from
synthesis to GDS, and gave ``SIGNOFF PASS`` for the slice at 22:36. The
top's sign-off of that layout then failed its electrical check:

    fail slew/func/SS: 2 pins over; worst far_repeater_2313/A 0.3608 ns (at most 0.32), far_repeater_2194/A 0.3344 ns (at most 0.32)

The flow's extraction had read both legs under 80% of the limit. The call
was stopped at 23:27 during the top's sign-off, before its own checks. The
ECO's last far-leg step now reads the far legs on the open extraction
(``bbebe0c``, ``e51d9f0``); run r14i ran that ECO on the same routed
database, and the worst far repeater input read 285.5 ps on an open
extraction of its final layout. The clone moved to ``e51d9f0`` and ``make
top-gds top-picture`` ran the top's ECO, fill and GDS again (the routed
database is the same, byte for byte, as that of run r14h); then the top's
sign-off ran with ``--record``, and the own checks of ``make signoff``
ran one by one on that build.

Verdict lines
-------------

Slice, from the call at ``5364a07`` (its inputs are those of ``e51d9f0``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  crossings    2 of 2 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  bench        15 of 15 items passed, 339 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  corners      11 of 11 items passed, 366 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  macros       11 of 11 items passed, 641 s
    PASS  routing      6 of 6 items passed, 695 s
    PASS  coverage     4 of 4 items passed, 758 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  rtl          7 of 7 items passed, 867 s
    PASS  power        3 of 3 items passed, 957 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1022 s
    PASS  exceptions   3 of 3 items passed, 1069 s
    PASS  constrained  19 of 19 items passed, 1070 s
    PASS  clocks       10 of 10 items passed, 1070 s
    PASS  sdc          20 of 20 items passed, 1070 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attribution_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``signoff run -j 14 --record`` at ``e51d9f0`` on the same build::

``SIGNOFF PASS`` with 29 checksS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Release 1.3 (``9697d79``), top
   * - setup slack, worst of both modes and three corners
     - +31.3 ps (``hint_ready`` to ``hint_transfer``, func SS)
     - +22.5 ps (``head6_valid`` to ``port_valid``)
   * - hold slack
     - +9.8 ps (a scan link between two fill data registers of the table
       port, FF)
     - +9.6 ps
   * - worst slew, against its limit
     - 303.0 ps of 320 ps (a hint queue register's D pin in the spine, SS)
     - 313.6 ps of 320 ps (``far_repeater_1382/A``)
   * - static drop, VDD and VSS
     - 1.435% (10.0 mV) and 1.285%, at ``u_slice_7``
     - 1.435% and 1.285%
   * - port register skew, worst (limit 37.0 ps)
     - 24.6 ps
     - 24.7 ps
   * - placed cells
     - 54,111, among them 8,045 hold buffers and 8,004 repeaters
     - 54,015, among them 8,030 hold buffers and 7,989 repeaters
   * - synthesized cells
     - 35,436
     - 35,436
   * - cell area
     - 9,980.8 um2
     - 9,958.6 um2
   * - wire length
     - 1,451,916 um
     - 1,453,690 um
   * - power on the workload
     - 887.2 mW, the eight slices counted at their own run's power
     - 887.3 mW
   * - mutants, all and control
     - 96.7% and 100%, survivor 19 only
     - 96.7% and 100%, survivor 19 only
   * - DRC markers judged
     - 0 (632 of 3,160 windows)
     - 0 (632 of 3,160 windows)

The slice's figures are those of release 1.2: setup +13.1 ps, hold +11.9
ps, worst slew 255.0 ps, drop 0.77% and 0.84%, 63,251 cells (51,386
synthesized), 9,596.8 um2, 108.5 mW, survivors 6, 92 and 104.

The ECO of this layout took 13 hold buffers out, where release 1.3's took
8; the layout has 96 cells more than release 1.3's.

Own checks
----------

On the same build, one by one after the top's ECO ran again (``make -k
-j1 correlation targets xcheck scan-shift cell-classes`` at ``e51d9f0``,
``make correlation`` again at ``24b8068`` with the cut resistances, ``make
-j4 site-legs`` and ``make -j2 flat-timing``), beside the top's sign-off
run::

    targets: PASS slice outline utilization 62.44%, target 62.0 +- 1.0%
    targets: PASS slice final utilization 68.98%, limit 75.0%
    targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
    targets: PASS slice SLVT share 26.75% (16917 of 63251 cells), limit 32%
    targets: PASS top SLVT share 16.94% (9164 of 54111 cells, slices left out), limit 32%
    targets: PASS assembled SLVT share 25.80% (144500 of 560119 cells, top and 8 slices), limit 32%
    xcheck: slice PASS
    xcheck: top PASS
    scan-shift attribution_slice: PASS (4 of 4 chains, 12004 flops, 0 other faults, 5 s)
    scan-shift restharrow_hat: PASS (37 of 37 chains, 112475 flops, 0 other faults, 14 s)
    cells: restharrow_hat, 54111 counted cells, 0 cells drive nothing
    site-legs: every timed pin keeps its budget at every site, and every site's reference is balanced
    correlation: attribution_slice, worst setup 8.2 ps on the flow's extraction, 9.2 ps on the open one; on its 10 worst endpoints the flow reads from -4.2 to 0.7 ps more slack, and of the endpoints within the margin of the worst open slack 0 more read over it apart; margin 5 ps, endpoints over it: 0
    correlation: restharrow_hat, worst setup 26.8 ps on the flow's extraction, 36.4 ps on the open one; on its 10 worst endpoints the flow reads from -10.0 to 1.7 ps more slack, and of the endpoints within the margin of the worst open slack 1 more read over it apart; margin 27 ps, endpoints over it: 1
    correlation: restharrow_hat has endpoints over its margin, or no count
    flat-summary: PASS no negative slack in any group, every loaded driver annotated, skew within 120 ps, in every mode and corner

Flat timing, worst slack in ps, both levels with their sign-off netlists
and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Skew across both levels
   * - func
     - SS
     - +13.1 (inside each slice, a register file to ``merge_delta[177]``)
     - +21.1
     - 49.5
   * - func
     - FF
     - +148.1
     - +9.8
     - 45.9
   * - shift
     - SS
     - +90.9
     - +21.1
     - 49.5
   * - shift
     - FF
     - +217.8
     - +9.8
     - 45.9

The mean clock arrival at the top's registers is 482.3 ps (``clk``) and
497.5 ps (``s_axi_aclk``) at SS, 305.7 ps and 323.1 ps at FF. The
registers of both levels see ``clk`` between 462.0 and 511.5 ps at SS and
between 286.7 and 332.6 ps at FF.

``make correlation`` fails, on one endpoint::

    g_head[6].u_ingress.port_valid$_DFF_P_/D                               79.3       47.2       32.1

The same check at ``e51d9f0``, whose extraction left the cut layers
without resistance, passed: its ten worst endpoints read -18.6 to -1.8 ps
against a worst open slack of 39.8 ps, and head 6's ``port_valid`` read
23.5 ps apart at 55.9 ps of open slack, under the margin. With the cut
resistances that sign-off sets, head 6's input reads 32.1 ps apart, more
than release 1.3's 26.9 ps and release 1.2's 18.7 ps (both read without
cut resistances). On an open extraction with the cut resistances of run
r14h's layout, whose south head legs this layout keeps, the other south
head inputs (``port_valid`` and ``port_new`` of heads 4 to 7) read 6.9 to
28.2 ps apart, and their ``ready`` outputs 18.4 to 26.1 ps.

Slice budgets at every site
---------------------------

``make site-legs`` passes (exit 0): every row of the legs and budgets
tables holds late and early, in both modes at SS and FF, and every site's
reference lies within 6.1 ps of the spine's mean. The worst margins on the
top's side are 47.9 ps late (class-change hints out of ``u_slice_3`` at
SS) and 25.8 ps early (class-change hints out of ``u_slice_1`` at SS), on
the slice's side 30.0 ps late and 22.9 ps early. The references, in ps
from the spine's mean at SS and FF:

.. list-table::
   :header-rows: 1

   * - Slice
     - SS
     - FF
   * - ``u_slice_0``
     - -6.1
     - +5.8
   * - ``u_slice_1``
     - +0.8
     - -2.6
   * - ``u_slice_2``
     - -0.1
     - -0.9
   * - ``u_slice_3``
     - -3.5
     - +3.0
   * - ``u_slice_4``
     - +3.6
     - +0.4
   * - ``u_slice_5``
     - -5.8
     - +5.3
   * - ``u_slice_6``
     - +4.2
     - -4.7
   * - ``u_slice_7``
     - -1.2
     - +4.0

The ECO's last reading was within 0.1 ps of these at every site. The
tables of the *Slice port budgets* and the clock pins table of the
integration notes are those of this run.

Hand-off views
--------------

``make -k handoff handoff-flat`` on the same build (00:57 to 00:58 UTC,
after a first ``make handoff`` that stopped at the abstract check): every
view read back (22 read-back items pass, both GDS files pass), and the
top's model lies within 14.92 ps of the netlist and of the flat sessions
at SS (11.16 ps at TT, 8.68 ps at FF), against 20 ps. The abstract check
fails on 9 items against the L outline of the RTL freeze, which the
outline no longer has (``signoff/pending``, row ``handoff``)::

    lef-check: FAIL obstruction_M4 228468.3 um2 blocked of the L's 228081.5, 0.0 um2 in the notch
    lef-check: FAIL pin_edges west 208, south 208, north 249
    lef-check: 9 failed

