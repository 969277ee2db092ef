signoff-top
===========

The whole sign-off run of the top, with its levels check, on the layout of
commit ``fa5a46f``, with ``--record``, which wrote the top's rows of
``runs/signoff.csv``. It took 41 minutes on ten jobs, most of them in the
DRC deck. It ended ``SIGNOFF FAIL``: 24 checks passed, and gatesim, drc,
slack, electrical and levels failed.

An earlier run on the layout before it was stopped after its first checks,
which found 36 unlisted crossings (the reset pins and the functional-mode
scan inputs), 21 ports that met logic with no buffer, and the two mirrored
slices one slice height too low in the GDS. The crossings were listed, every
port got a buffer beside its pin, and the GDS merge now moves each block to
its DEF location. That run's timing was not read.

Verdict lines
-------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    5 of 5 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  bench        16 of 16 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 353 s
    FAIL  electrical   10 of 13 items passed, 354 s
    FAIL  slack        35 of 36 items passed, 358 s
    PASS  corners      11 of 11 items passed, 360 s
    PASS  macros       7 of 7 items passed, 423 s
    FAIL  gatesim      0 of 24 items passed, 445 s
    PASS  coverage     5 of 5 items passed, 479 s
    PASS  power        4 of 4 items passed, 575 s
    PASS  lvs          7 of 7 items passed, 601 s
    PASS  routing      6 of 6 items passed, 762 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  exceptions   3 of 3 items passed, 1398 s
    PASS  clocks       16 of 16 items passed, 1398 s
    PASS  constrained  19 of 19 items passed, 1399 s
    PASS  sdc          21 of 21 items passed, 1400 s
    PASS  mutants      2 of 2 items passed, 1853 s
    FAIL  drc          3 of 4 items passed, 2446 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL restharrow_hat (not signed off): 24 passed; failed: gatesim, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, fa

The failures
------------

::

    FAIL  electrical   10 of 13 items passed, 354 s
    fail slew/func/SS: 5 pins over; worst u_slice_7/scan_en 0.3488 ns (at most 0.3198), south_mouth_140/A 0.3361 ns (at most 0.32)
    fail slew/shift/SS: 5 pins over; worst u_slice_7/scan_en 0.3488 ns (at most 0.3198), south_mouth_140/A 0.3361 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, s_axi_aresetn
    FAIL  slack        35 of 36 items passed, 358 s
    fail setup/func/SS: -0.030974 ns (at least 0), head7_record[5] to g_head[7].u_ingress.port_record[5]$_DFF_P_/D; 8 of 35471 endpoints miss, by 0.09236 ns in all
    FAIL  gatesim      0 of 24 items passed, 445 s
    fail synth/test=workload: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/r
    fail synth/test=latency: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/re
    fail synth/test=random: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/res
    fail synth/test=review: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/res
    fail synth/test=review2: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/re
    fail synth/test=ports: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/rest
    fail synth/test=reset_core: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff
    fail synth/test=reset_axi: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/
    fail synth/test=reset_both: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff
    fail synth/test=vectors: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/re
    fail synth/test=random,random_sets,seed=7: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/
    fail synth/test=limits: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.; see build/signoff/res
    FAIL  drc          3 of 4 items passed, 2446 s
    fail rule/M5.AUX.3: 406 of 'M5 may not bend' at (136.46, 455.42) in restharrow_hat, (136.46, 455.74) in restharrow_hat, (136.46, 455.78) in restharrow_hat and 403 more; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
    fail attribution_slice: no run of its own has judged this GDS; see 'signoff help levels'

Causes and what follows
-----------------------

* slack: eight south head inputs miss setup at SS, by 31.0 ps at most. The
  leg from each pin to its repeater at the channel crossing is kept as drawn
  (finding R23), and the flow's own extraction read these paths +4.9 ps
  better than the command does.
* electrical: five pins over the 320 ps slew limit at SS, the scan enable
  pin of slice 7 (348.8 ps), which the spine reaches over a slice's height,
  and the repeaters of south head legs (up to 336.1 ps). The repairs leave
  ``scan_en`` alone under the modes' case analysis, and the legs are kept as
  drawn. The reset pins meet their synchronizers with no buffer, because a
  repair after placement took out their port buffers.
* gatesim: every run fails at time 0 from the random starts seed2 and seed3,
  at the slice RTL's check ``request_credits_bounded``. The top simulates the
  slice as RTL, and the check arms from a register that a random start can
  set before the first reset reaches the slice. The slice's own gate-level
  runs pass.
* drc: 406 markers of M5.AUX.3 (M5 may not bend) along x 136.46 um from
  y 455.42 um, at the first VSS M5 strap of the branch beside the channel.
  The grid's clipping leaves a 0.048 um piece of that strap under the M4-M5
  vias, the case that the floorplan check reported as not known until the
  deck ran. The deck ran on 632 of the die's 3,160 windows.
* levels: the slice's GDS had been streamed again, with a new time stamp,
  after the slice's run. The GDS is now written without time stamps; the
  slice's whole run on it gave ``SIGNOFF PASS`` again, and the top's levels
  check, run alone afterwards, passed:

  ::

      PASS  levels       1 of 1 items passed, 9 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - -31.0 ps (8 endpoints)
   * - hold slack, FF
     - +12.2 ps
   * - clock latency, skew and slew at the spine's registers
     - 554.5 ps, 34.5 ps, 30.6 ps
   * - port skew
     - 15.4 ps
   * - static drop
     - 0.545% (3.8 mV), limit 2.0%
   * - power of the top's own cells on the workload
     - 20.8 mW
   * - placed cells, synthesized cells
     - 67,199 and 35,281
   * - wire length
     - 1,461,982 um
