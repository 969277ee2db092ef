signoff-slice
=============

The whole sign-off run of the slice, on the layout of commit ``a648191``
(the M5 straps widened in ``b917ad2``), with ``--record``,
which wrote the slice's rows of ``runs/signoff.csv``. It took 23 minutes on
seven CPUs. The run before it, with the straps at 0.12 um, failed the static
drop (1.12% against 1.0%, at the tag memory), and the one before that also
the slew of 37 scan enable pins (362 ps against 320 ps) and eight unlisted
unread inputs; the run records *slice-first-route* and the review table
give the fixes.

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  macros       11 of 11 items passed, 361 s
    PASS  electrical   13 of 13 items passed, 689 s
    PASS  parasitics   3 of 3 items passed, 701 s
    PASS  corners      11 of 11 items passed, 704 s
    PASS  slack        36 of 36 items passed, 704 s
    PASS  power        3 of 3 items passed, 761 s
    PASS  coverage     4 of 4 items passed, 770 s
    PASS  routing      6 of 6 items passed, 851 s
    PASS  rtl          7 of 7 items passed, 861 s
    PASS  bench        15 of 15 items passed, 887 s
    PASS  crossings    2 of 2 items passed, 936 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  gatesim      24 of 24 items passed, 1211 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  exceptions   3 of 3 items passed, 1329 s
    PASS  constrained  19 of 19 items passed, 1330 s
    PASS  clocks       10 of 10 items passed, 1330 s
    PASS  sdc          20 of 20 items passed, 1330 s
    PASS  mutants      2 of 2 items passed, 1353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attribution_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS (worst corner)
     - +10.3 ps
   * - hold slack, func FF (worst corner)
     - +10.5 ps
   * - clock latency, skew, slew at the registers
     - 235.5 ps, 83.8 ps, 41.7 ps
   * - port skew
     - 16.1 ps
   * - static drop
     - 0.978% (6.85 mV), limit 1.0%
   * - power on the workload
     - 108.1 mW, of it 84.7 mW in the register files (an estimate)
   * - placed cells, synthesized cells
     - 67,213 and 52,198
   * - wire length
     - 616,155 um

Notes from the run
------------------

The register files have a typical view only, so paths that touch them, their
power and the drop are estimates. The DRC deck ran on 39 of the die's 192
windows, and 63,728 markers lie in 11 rules that stock blocks break too,
which the command does not judge. The RTL check is not a full proof: 91 of
37,689 compare points rest on 20,000 random cycles. The mutant check passed
with the survivors that the *mutants-first* record lists.

Second run
----------

The GDS merge was changed to write no time stamps, and the slice's GDS was
streamed again from the same layout, so the whole run was repeated on it
for the top's levels check. It gave ``SIGNOFF PASS`` again with the same
figures (setup +10.3 ps, hold +10.5 ps), in 16 minutes on ten jobs.
