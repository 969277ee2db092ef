signoff-closure
===============

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``ccad21c`` with an empty build folder, on the build that a first
call on ``b5caa4c`` had made: that first call stopped both sign-off runs at
once, because it passed ``--release`` and ``--record`` together, which the
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). The commit between the two only
removed idle buffers before the top's fill and named the scan enable tree's
buffers in the cell count, so the second call redid the top from its finish
stage and both sign-off runs. It wrote the figures of both levels into
``runs/signoff.csv``.

Slice
-----

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    2 of 2 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  bench        15 of 15 items passed, 205 s
    PASS  macros       11 of 11 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  electrical   13 of 13 items passed, 364 s
    PASS  slack        36 of 36 items passed, 367 s
    PASS  corners      11 of 11 items passed, 367 s
    PASS  coverage     4 of 4 items passed, 370 s
    PASS  power        3 of 3 items passed, 584 s
    PASS  drc          3 of 3 items passed, 633 s
    PASS  routing      6 of 6 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 672 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  exceptions   3 of 3 items passed, 852 s
    PASS  clocks       10 of 10 items passed, 853 s
    PASS  constrained  19 of 19 items passed, 853 s
    PASS  sdc          20 of 20 items passed, 853 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attribution_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-slice)
     - Closure
   * - setup slack, func SS
     - +10.3 ps
     - +16.3 ps
   * - hold slack, FF
     - +10.5 ps
     - +11.9 ps
   * - static drop
     - 0.978%
     - 0.902% (6.3 mV), limit 1.0%
   * - clock skew
     - 83.8 ps
     - 51.4 ps
   * - placed cells
     - 67,213
     - 62,890
   * - power on the workload
     - not recorded here
     - 108.2 mW, 84.7 mW of it in the register files

The chains stitched again by clock leaf (run record *scan-restitch*) took
4,323 cells out of the slice, most of them hold buffers.

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 281 s
    FAIL  parasitics   0 of 3 items passed, 320 s
    FAIL  electrical   7 of 13 items passed, 323 s
    FAIL  slack        35 of 36 items passed, 327 s
    PASS  corners      11 of 11 items passed, 329 s
    PASS  macros       7 of 7 items passed, 339 s
    PASS  coverage     5 of 5 items passed, 346 s
    PASS  bench        16 of 16 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 598 s
    FAIL  routing      5 of 6 items passed, 1147 s
    PASS  exceptions   3 of 3 items passed, 1430 s
    PASS  clocks       16 of 16 items passed, 1431 s
    PASS  constrained  19 of 19 items passed, 1431 s
    PASS  sdc          21 of 21 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1767 s
    FAIL  drc          3 of 4 items passed, 2508 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL restharrow_hat (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, routing, power, ir, drc, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The failures:

::

    ERROR rtl          0 of 1 items passed, 16 s
            error run: yosys exited with 1: .../layout/final.v:209011: ERROR: Cannot add cell `\scan_enable_cluster_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 320 s
            fail SS: 798 of 56363 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_cluster_0, scan_enable_cluster_1, ...
    FAIL  electrical   7 of 13 items passed, 323 s
            fail slew/func/SS: 6 pins over; worst far_repeater_1782/A 0.4066 ns (at most 0.32), far_repeater_1868/A 0.386 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 327 s
            fail setup/func/SS: -0.000922 ns (at least 0), u_table_port.g_fill[0].fill_data[72]$_DFF_P_/QN to u_slice_3/rsp_data[72]; 1 of 35471 endpoints miss, by 0.000922 ns in all
    FAIL  routing      5 of 6 items passed, 1147 s
            fail rules/Min_Area/M1: 88 in build/signoff/restharrow_hat/routing/violations.txt: net16510 at 114.183 411.291 um, ...
    FAIL  drc          3 of 4 items passed, 2508 s
            fail rule/M1.A.1: 84 of 'Min. area of M1 : 504nm2' at (125.20, 372.68) in restharrow_hat, (120.07, 373.60) in restharrow_hat, ...

Causes and what follows
-----------------------

* rtl, structure, crossings, equiv, power, ir, gatesim (the final netlist)
  and parasitics: the placement named each cluster and region net of the
  scan enable tree like its buffer. The netlist reader of the sign-off
  command refuses a cell and a net of one name, and the parasitics of the
  798 tree nets could not be matched to their pins. The nets are now named
  ``scan_enable_cluster_net_*`` and ``scan_enable_region_net_*``; the names
  change no placement (the stages through the clock tree gave the same
  figures).
* routing and drc: the finish stage of ``ccad21c`` removed 88 buffers that
  a repair had left driving nothing, and kept their input wires, whose M1
  stubs under the pins are below the minimum area (88 router and 84 deck
  markers). The removal is taken back; the 88 buffers stay as a listed
  miss of run record *cells-by-function*, to be removed before detailed
  routing, where their nets are routed again.
* electrical: six outputs of far slices reach their repeaters over the slew
  limit on sign-off's extraction, up to 406.6 ps at SS, where the flow's
  extraction read all of them under 320 ps: the long legs over the near
  slice meet the extraction gap of run record *top-correlation*. A try with
  twice the spacing on these legs made the global routes 186 ps worse and
  was stopped before detailed routing.
* slack: one fill bit into slice 3, a far slice, misses by 0.9 ps on the
  same kind of leg.

The south head inputs and ready outputs, the scan enable tree, the port
buffers and the grid sliver, which failed at ``fa5a46f``, all pass.

Own checks of the call
----------------------

``make targets``, ``make xcheck`` and ``make scan-shift`` passed (37 of 37
chains). ``make correlation`` read the top's worst setup as +18.9 ps on the
flow's extraction and +12.7 ps on the open one, and the slice's as +9.6 and
+17.8 ps. ``make cell-classes`` stopped on the 808 scan enable buffers that
its patterns did not yet name. ``make flat-timing`` of ``ccad21c`` still
timed the port paths against the flat mean; the flat timing by group (run
record *flat-timing*) could not read the top's parasitics, for the name
clash above.

The checks again on the fixed layout
------------------------------------

With the tree's nets named apart and the idle buffers kept (commit
``c968605``), the top's flow gave setup +18.9 ps, hold +10.1 ps, 52,657
cells, no router marker and no limit violation with ``scan_en`` free. The
checks that the name clash had stopped, and the timing checks, were run
again with ``--only`` on that layout:

::

    ERROR placement    3 of 4 items passed, 32 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  crossings    5 of 5 items passed, 78 s
    PASS  rtl          6 of 6 items passed, 100 s
    OPEN  electrical   7 of 13 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 196 s
    OPEN  slack        35 of 36 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 325 s
    PASS  power        4 of 4 items passed, 478 s
    PASS  routing      6 of 6 items passed, 546 s
    FAIL  ir           1 of 2 items passed, 768 s
    SIGNOFF FAIL restharrow_hat (not signed off): 8 passed; failed: placement, ir; open: slack, electrical; not run: lock, design, bench, coverage, mutants, size, frozen, macros, grid, antenna, drc, lvs, corners, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The static drop of the top is 2.026% (14.2 mV at slice 7, against 2.0%):
with the netlist read, the analysis now counts the slices' current, 884.9
mW for the assembled design, where the run of ``fa5a46f`` gave the slices
none and read 0.545%. The placement check's legality item gave no verdict, as in the call above:
its checker stopped with ``vector::_M_range_check: __n (which is 2142) >=
this->size() (which is 1673)``. The hint port region that the closure
added (x 140 to 192 um, y 740 to 776 um) reaches above the last row of the
branch, the likely cause; a region that ends inside the rows was not run.
The DRC deck and the levels check were not run again on this layout, whose
cells and wires differ from those of ``ccad21c`` only by the 88 idle
buffers and their wires, and the names of 800 nets. The top's equivalence
proof of the flow (``make top-equivalence``) gives EQUIVALENT on it.
