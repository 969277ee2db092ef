landing-checks
==============

The landing checks (``make ci`` through ``.ci/run``) ran on a clean clone of
commit 9c563d2 with an empty build folder and passed in 44 minutes on four
threads. These are the sign-off command's lines from that run, and the
slack and floorplan lines of the project's own checks.

Function checks of the slice and the top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 213 s
   SIGNOFF PARTIAL attribution_slice (not signed off): 4 passed; ...
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 915 s
   SIGNOFF PARTIAL restharrow_hat (not signed off): 4 passed; ...

Early checks on the placed DEFs of the slice and the top::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed, 168 s
   PASS  constrained  19 of 19 items passed, 168 s
   PASS  sdc          20 of 20 items passed, 168 s
   figures: timed_endpoints=26410 exceptions=2 excepted_endpoints=0
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 157 s
   PASS  sdc          21 of 21 items passed, 159 s
   figures: timed_endpoints=38930 exceptions=4 excepted_endpoints=16 max_delays_ns=0.37

Placed slack against the open items, and the floorplan checks::

   slack: attribution_slice: setup 35.3 ps, met
   slack: attribution_slice: hold 31.8 ps, met
   slack: restharrow_hat: setup 10.8 ps, met
   slack: restharrow_hat: hold -1.1 ps, listed as placed_hold_restharrow_hat
   check: core 116.21 x 152.55 um, outline utilization 62.0%, placed 68.2%
   check: 12004 of 12004 flops are scan flops, 76 clock gates, enable tree of 751 nets
   check: PASS outline die 391.104 x 782.840 with the notch at x 195.552 y 391.420
   check: PASS channels 8 neighbour pairs, widest 10.000 um, limit 12.0
   check: all checks passed

The lock item compared the project's limits with the locked copies. The
whole sign-off run (gate-level simulation, timing with extracted parasitics,
layout, DRC and LVS) needs a routed layout and was not run.
