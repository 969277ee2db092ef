release-1.3
===========

The tenant lookup of the head ingress is held while a record waits in the
port register (finding R27 of the design review table), so the top was
laid out again from synthesis. A clean clone was made at ``88c3022`` with
an empty build folder, and ``make slice-gds slice-views`` ran there from
14:36 to 14:43 UTC. The clone then moved to commit ``9697d79``, whose
slice inputs are the same, and ``make signoff SIGNOFF_FLAGS=--record`` ran
in one call from 14:44 to 16:49 UTC (``SLICE_CPUS=0-7 TOP_CPUS=0-7
FLAT_CPUS=0-7 FLAT_THREADS=4 THREADS=8``), taking the slice's stages as up
to date by their content. The slice is the slice of release 1.2: its sign-off
figures are those of run record *release-1.2*, and a rebuild of it at 16:55
(below) gave the same final DEF, netlist, database, GDS and views, byte for
byte. The top ran anew from synthesis to GDS in about 20 minutes.

Verdict lines
-------------

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  crossings    2 of 2 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 432 s
    PASS  electrical   13 of 13 items passed, 432 s
    PASS  slack        36 of 36 items passed, 435 s
    PASS  corners      11 of 11 items passed, 435 s
    PASS  bench        15 of 15 items passed, 565 s
    PASS  coverage     4 of 4 items passed, 573 s
    PASS  macros       11 of 11 items passed, 580 s
    PASS  routing      6 of 6 items passed, 719 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  gatesim      24 of 24 items passed, 920 s
    PASS  power        3 of 3 items passed, 992 s
    PASS  exceptions   3 of 3 items passed, 995 s
    PASS  constrained  19 of 19 items passed, 996 s
    PASS  clocks       10 of 10 items passed, 996 s
    PASS  sdc          20 of 20 items passed, 996 s
    PASS  rtl          7 of 7 items passed, 997 s
    PASS  mutants      2 of 2 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1062 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared

Top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    5 of 5 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 209 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  corners      11 of 11 items passed, 249 s
    PASS  rtl          6 of 6 items passed, 419 s
    PASS  macros       7 of 7 items passed, 507 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  coverage     5 of 5 items passed, 636 s
    PASS  lvs          7 of 7 items passed, 715 s
    PASS  power        4 of 4 items passed, 941 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  exceptions   3 of 3 items passed, 1312 s
    PASS  clocks       16 of 16 items passed, 1313 s
    PASS  constrained  19 of 19 items passed, 1313 s
    PASS  sdc          21 of 21 items passed, 1314 s
    PASS  routing      6 of 6 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 2334 s
    PASS  drc          3 of 3 items passed, 3209 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS restharrow_hat: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the call passed but ``make site-legs``, which stopped on
a syntax error in a Liberty copy: the func and shift sessions of the
slice's pins at SS wrote the same copy side by side. Commit ``0142390``
gives each session its own copies, and the tables below come from ``make
site-legs`` run again alone after it, on the same build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Release 1.2 (``250fb42``), top
   * - setup slack, worst of both modes and three corners
     - +22.5 ps (``head6_valid`` to ``port_valid``, func SS)
     - +10.7 ps (``hint_ready`` to ``hint_transfer``)
   * - hold slack
     - +9.6 ps (a shift path between head 3 and head 4 queue entries, FF)
     - +9.6 ps (a head 2 record input, FF)
   * - worst slew, against its limit
     - 313.6 ps of 320 ps (``far_repeater_1382/A``, SS)
     - 304.2 ps of 320 ps
   * - static drop, VDD and VSS
     - 1.435% (10.0 mV) and 1.285%, at ``u_slice_7``
     - 1.44% and 1.29%
   * - port register skew, worst (limit 37.0 ps)
     - 24.7 ps (head 1's ``port_new``, func SS)
     - 23.2 ps
   * - placed cells
     - 54,015, among them 8,030 hold buffers and 7,989 repeaters
     - 52,890, among them 6,994 hold buffers
   * - synthesized cells
     - 35,436
     - 34,832
   * - cell area
     - 9,958.6 um2
     - 9,840.0 um2
   * - wire length
     - 1,453,690 um
     - 1,462,485 um
   * - power on the workload
     - 887.3 mW, the eight slices counted at their own run's power
     - 887.4 mW
   * - mutants, all and control
     - 96.7% and 100%, survivor 19 only
     - 96.7% and 100%, survivor 19 only
   * - DRC markers judged
     - 0 (632 of 3,160 windows)
     - 0 (632 of 3,160 windows)

The slice's figures are those of release 1.2: setup +13.1 ps, hold +11.9
ps, worst slew 255.0 ps, drop 0.77% and 0.84%, 63,251 cells (51,386
synthesized), 9,596.8 um2, 108.5 mW, survivors 6, 92 and 104.

The top synthesized 604 cells more than at release 1.2, for 16 new flops
(a lookup flop and its load flag for each head) and the synthesis's own
restructuring around them. The top's setup moved to a head input, the
path that the tree stage's port_valid clock delay serves, at +22.5 ps; the
hint port input that bound release 1.2 reads +32.7 ps on the flow's
extraction and +30.6 ps on the open one. The
hold buffers grew by 1,036 with the new layout; the cell area grew 118.6
um2.

Own checks
----------

From the call, on the same build::

    targets: PASS slice outline utilization 62.44%, target 62.0 +- 1.0%
    targets: PASS slice final utilization 68.98%, limit 75.0%
    targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
    targets: PASS slice SLVT share 26.75% (16917 of 63251 cells), limit 32%
    targets: PASS top SLVT share 17.65% (9534 of 54015 cells, slices left out), limit 32%
    targets: PASS assembled SLVT share 25.87% (144870 of 560023 cells, top and 8 slices), limit 32%
    xcheck: slice PASS
    xcheck: top PASS
    scan-shift attribution_slice: PASS (4 of 4 chains, 12004 flops, 0 other faults, 2 s)
    scan-shift restharrow_hat: PASS (37 of 37 chains, 112475 flops, 0 other faults, 10 s)
    flat-summary: PASS no negative slack in any group, every loaded driver annotated, skew within 120 ps, in every mode and corner
    correlation: attribution_slice, worst setup 8.2 ps on the flow's extraction, 12.9 ps on the open one; on its 10 worst endpoints the flow reads from -4.6 to -0.6 ps more slack
    correlation: restharrow_hat, worst setup 22.1 ps on the flow's extraction, 30.6 ps on the open one; on its 10 worst endpoints the flow reads from -18.0 to 26.9 ps more slack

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
     - +25.4
     - 53.1
   * - func
     - FF
     - +136.0
     - +9.6
     - 54.9
   * - shift
     - SS
     - +112.3
     - +25.4
     - 53.1
   * - shift
     - FF
     - +214.3
     - +9.6
     - 54.9

The mean clock arrival at the top's registers is 482.0 ps (``clk``) and
498.0 ps (``s_axi_aclk``) at SS, 305.5 ps and 323.9 ps at FF. The registers
of both levels see ``clk`` between 457.2 and 510.3 ps at SS and between
285.7 and 340.6 ps at FF.

The correlation reads head 6's ``port_valid`` 26.9 ps better in the flow
than on the open extraction (63.9 ps against 37.0 ps), over the route
stage's margin of 16 ps, as at release 1.2 (18.7 ps), and the hint port's
output register 16.6 to 18.0 ps worse. Sign-off reads that input at +22.5
ps.

Slice budgets at every site
---------------------------

``make site-legs`` ran again alone after ``0142390`` on the same build
(17:04 to 17:07 UTC; the slice and top sessions of the call were reused,
the slice pin sessions ran again), and ended with exit 1 on the clock
references alone::

    site-legs: 5 site references beyond 10 ps of the spine's:
    site-legs:   u_slice_3 at FF: +13.8 ps from the spine's mean arrival
    site-legs:   u_slice_5 at SS: -10.9 ps from the spine's mean arrival
    site-legs:   u_slice_5 at FF: +11.3 ps from the spine's mean arrival
    site-legs:   u_slice_7 at SS: -10.5 ps from the spine's mean arrival
    site-legs:   u_slice_7 at FF: +11.6 ps from the spine's mean arrival

Every row of the legs and budgets tables holds. The worst margins on the
top's side are 54.2 ps late (the reset from the spine pipeline into
``u_slice_7`` at SS) and 21.9 ps early (class-change hints out of
``u_slice_4`` at SS), on the slice's side 30.0 ps late and 22.9 ps early.
The tables of the *Slice port budgets* and the clock pins table of the
integration notes are those of this run.

The top's ECO balanced the slices on the open extractor as at release
1.2, and its last reading was within 1.1 ps of these tables for
``u_slice_3``, ``u_slice_5`` and ``u_slice_7`` at SS and within 0.5 ps at
FF (``eco: far legs routed again, u_slice_5 -9.8 ps at SS and +11.8 ps at
FF`` against -10.9 and +11.3 here). Release 1.2 had only ``u_slice_3``
beyond 10 ps. The far south slices' FF-to-SS gap (15.1, 22.2 and 22.1 ps)
moves between them from one route to the next, and its cause was not
found; no further attempt was made in this run.

Register files
--------------

``make register-files`` (commit ``c742195``) timed the final slice on its
sign-off parasitics, func and shift at SS and FF::

    register-files: typical view 218.0 ps clock to output, 50.0 ps setup, 50.0 ps hold; cell delays derated 1.10 late and 0.90 early
    register-files: SS from the register files: +12.7 ps (func, g_macro[0].u_entry_ram.u_macro/rdata_out[49] to merge_delta[177]$_DFFE_PP_/D), timed at 239.8 ps, so clock to output at SS at most 252.5 ps
    register-files: SS to the register files: +42.2 ps (func, flush_state[1]$_SDFFE_PP0P_/QN to g_macro[2].u_entry_ram.u_macro/raddr_in[1]), timed at 50.0 ps, so setup at SS at most 92.2 ps
    register-files: FF to the register files: +21.3 ps (func, buffer_entry[5]$_DFFE_PP_/QN to g_macro[0].u_entry_ram.u_macro/wdata_in[5]), timed at 50.0 ps, so hold at FF at most 71.3 ps
    register-files: FF from the register files: +195.2 ps (func, g_macro[0].u_entry_ram.u_macro/rdata_out[9] to u_request_queue.g_entry[0].stored_data[9]$_DFF_P_/D), timed at 196.2 ps, so clock to output at FF at least 1.0 ps

The session runs in the router's timer and reads the worst register file
path at +12.7 ps, 0.4 ps below the slice sign-off's worst path (+13.1 ps,
the same path); the bounds are taken from the session. With the kit's
cells 1.3 to 1.6 times as slow at SS as at TT, a clock to output of 283 to
347 ps would miss the first bound by about 30 to 95 ps. The register
files' timing at SS and FF is therefore listed as a miss: the README marks
the figures that rest on the typical view as estimates, and the
integration notes state the bounds as requirements on the memory. The
derates were not changed, so the constraints of this layout are those of
release 1.2. The script was seen to fail on a folder without the session
tables (``register-files: /tmp/rf/func_SS.tsv is missing``, exit 1).

Hand-off
--------

``make -k handoff`` ran on the same build at 16:25 UTC, beside the call's
flat sessions, on CPUs 8 to 11. Every view was built and read back, and
the top's model lies within 14.63 ps (SS), 11.47 ps (TT) and 8.83 ps (FF)
of the netlist, against 20 ps. The abstract check fails as at release
1.2, against the notch of the RTL freeze that ``flow/handoff.mk`` states::

    lef-check: FAIL obstruction_M4 228468.3 um2 blocked of the L's 228081.5, 0.0 um2 in the notch
    lef-check: FAIL pin_edges west 208, south 208, north 249

``make -k handoff-flat`` then ran on the same build at ``ac300b0`` (18:20
to 18:22 UTC): its three flat sessions of the assembled design, one a
corner, read the parasitics of both levels, and the top's model lies
within 14.63 ps (SS), 11.47 ps (TT) and 8.83 ps (FF) of them, against 20
ps::

    compare: PASS SS, 2308 slacks compared, largest difference 14.63 ps against 20.0 ps, 0 problems, build/handoff/check/restharrow_hat_flat_func_SS.txt.new

The abstract check failed there as well, so the target ended with exit 2.

CI checks on the build
----------------------

``make ci-after`` and ``flow/route_gate.py`` ran on the same build at
``08a9006`` (17:09 to 17:12 UTC): both equivalence proofs EQUIVALENT, the
early constraint runs, the floorplan and scan checks and the scan shift
passed, and the routed gate met at both levels (top setup 17.2 ps and hold
10.1 ps on the flow's extraction). A whole ``.ci/run`` then passed on a
clean clone of ``fd8c4bd`` in its own build folder (18:14 to 18:37 UTC),
beside the end of the top's release run.

The build between the runs
--------------------------

Two ``make`` calls started side by side on this build at 16:50 (``make
site-legs`` and ``make ci-after``) raced on the slice's synthesis stamp,
and both began to rebuild the slice from synthesis. They were stopped at
16:55, one of them in the slice's route stage, before either wrote a routed
database, so the slice's routed, final and view files and the sign-off
outputs were not touched. The slice was
then rebuilt alone from synthesis (16:55 to 17:01 UTC, ``SLICE_CPUS=0-7
THREADS=8``), and its final DEF, netlist, database, parasitics, GDS and
every view came out the same files as before, byte for byte (the final
DEF's SHA-256 begins ``1f8acbffd3a7bdd3``). The slice's sign-off
parasitics and netlist were then touched, so that the site-legs sessions,
which stop on parasitics older than the layout, would read them. The
top's GDS merge ran again on the rebuilt slice GDS and wrote the same
file. Earlier, at 15:09, a ``make register-files`` from the development
checkout pointed at this build had rewritten the slice's stage stamps and
failed in the floorplan stage without writing it; the stamps were
restored from this checkout's own commands before the sign-off runs read
the build. From then on each ``make`` call ran alone on the build.

Release runs
------------

``signoff run --release`` of the top ran on the same build at commit
``3e6a3b7`` (17:14 to 18:16 UTC, ``-j 6`` on CPUs 0 to 7), after the record
of ``08a9006`` had been committed. A first release run at ``daa8be2``
(17:10 UTC) was stopped after its design check failed on the bench list
(``bench/runs: 13 runs (at most 12)``), since ``tenant_hold`` had been added
as a thirteenth run; ``3e6a3b7`` runs it as an extra bench instead. Its
verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  crossings    5 of 5 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 398 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  slack        36 of 36 items passed, 403 s
    PASS  corners      11 of 11 items passed, 405 s
    PASS  grid         7 of 7 items passed, 483 s
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  coverage     5 of 5 items passed, 665 s
    PASS  macros       7 of 7 items passed, 670 s
    PASS  bench        16 of 16 items passed, 764 s
    PASS  power        4 of 4 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  gatesim      24 of 24 items passed, 1369 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  exceptions   3 of 3 items passed, 1545 s
    PASS  clocks       16 of 16 items passed, 1545 s
    PASS  constrained  19 of 19 items passed, 1545 s
    PASS  sdc          21 of 21 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 2667 s
    PASS  drc          3 of 3 items passed, 3715 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS restharrow_hat: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared this run's figures with ``runs/signoff.csv`` and
passed on all 31. The mutant check names survivor 19 alone, as the call
did. The slice's inputs are those of release 1.2 and its sign-off figures
equal that release's, whose slice release run gave ``SIGNOFF PASS`` with 29 checks (run record
*release-1.2*); it was not run again at this commit.
