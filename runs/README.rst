Runs
====

Each row is one run of the flow at full size. The slice runs named after a
value of ``PENDING_LINES`` used the first slice RTL, and slice-draft-repair
an earlier draft. Timing is at SS (0.63 V, 100 C) with the OCV derates and
the uncertainty of the functional mode. Runs that stop at placement are
timed with ideal clocks and placement parasitics, so their hold figure is no
sign-off result, and they have no overflow or router DRC count yet. Routed
runs give the flow's own figures on extracted wires (setup at SS, hold at FF,
both modes), and, where the stage reads "sign-off", the sign-off command's
worst setup and hold and its cell area. Their overflow is that of the last
global route, and the DRC column counts the router's markers. Figures
that rest on the register files rest on their typical-only view and are
estimates. The area is the standard-cell area without macros and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - slice-draft-repair
     - placement
     - 22.1
     - 0
     - 30.7
     -
     -
     - 9542
     - 70207
   * - top-setup-repair
     - placement
     - 42.6
     - 0
     -
     -
     -
     - 9802
     - 56814
   * - top-far-slice-nets
     - placement
     - -65.5
     - -514
     -
     - 16
     -
     - 9844
     - 50738
   * - top-place
     - placement
     - 11.9
     - 0
     - -17.0
     - 5
     -
     - 7681
     - 43637
   * - top-scan-place
     - placement
     - -21.7 (global routes 11.1)
     - -85 (global routes 0)
     - -1.4
     - 6
     -
     - 9690
     - 61625
   * - top-south-repeaters
     - placement
     - -253.7 (global routes -235.9)
     - -10735 (global routes -7194)
     - -4.7
     -
     -
     -
     -
   * - top-grid-slice-growth
     - placement
     - -50.0 (global routes 10.8)
     - -173 (global routes 0)
     - -0.2
     - 0
     -
     - 9729
     - 62302
   * - top-first-synthesis
     - synthesis
     - -125.5
     - -4411
     -
     -
     -
     - 8768
     - 43103
   * - slice-p4
     - placement
     - 32.4
     - 0
     - 30.7
     -
     -
     - 7716
     - 57169
   * - slice-p8
     - placement
     - 29.4
     - 0
     - 31.6
     -
     -
     - 9436
     - 69294
   * - slice-engine-turns
     - placement
     - 35.3
     - 0
     - 31.8
     -
     -
     - 9528
     - 70088
   * - slice-first-route (first layout)
     - GDS
     - 18.0
     - 0
     - 11.1
     - 0
     - 0
     - not recorded
     - 65495
   * - slice-first-route (straps at half pitch)
     - GDS, sign-off
     - 21.9
     - 0
     - 10.4
     - 0
     - 0
     - 9627.0
     - 64932
   * - slice-first-route (M5 straps 0.312 um)
     - GDS, sign-off
     - 10.3
     - 0
     - 10.5
     - 0
     - 0
     - 9810.8
     - 67213
   * - top-first-route, run 1
     - GDS
     - -216.2
     - -23826
     - 10.1
     - 0
     - 1
     - not recorded
     - 56448
   * - top-first-route, run 2
     - GDS
     - -37.7
     - -1457
     - 10.1
     - 0
     - 0
     - not recorded
     - 56184
   * - top-first-route, run 3
     - GDS
     - 19.0
     - 0
     - 11.3
     - 0
     - 1
     - not recorded
     - 59188
   * - top-first-route, run 4 (pins clear of the notch)
     - GDS
     - 5.5
     - 0
     - 12.0
     - 0
     - 0
     - not recorded
     - 60955
   * - top-first-route, run 5 (wider slice straps)
     - GDS
     - 9.3
     - 0
     - 12.0
     - 0
     - 0
     - not recorded
     - 63893
   * - top-first-route, run 6 (port buffers), signoff-top
     - GDS, sign-off
     - -31.0
     - -92.4
     - 12.2
     - 0
     - 0 (406 deck markers)
     - 11054.1
     - 67199
   * - gatesim-reset-arming (slice RTL checks, layouts of signoff-top)
     - gate-level runs, both levels
     -
     -
     -
     -
     -
     -
     - 52207 (slice synthesis, unchanged)
   * - slice-directed-cases (slice bench, RTL)
     - RTL simulation, slice
     -
     -
     -
     -
     -
     -
     -
   * - top-south-legs (four tries on the south head legs)
     - GDS, correlation
     - +2.1 on the open extraction at the last try
     -
     -
     -
     - 0
     - not recorded
     - 59896
   * - scan-restitch (both levels, clock tree stage)
     - clock tree
     - slice +12.0, top -75.7
     -
     - slice 9.3, top 5.1
     -
     -
     - not recorded
     -
   * - signoff-closure, slice (commit ccad21c)
     - GDS, sign-off
     - 16.3
     - 0
     - 11.9
     - 0
     - 0
     - 9554.0
     - 62890
   * - signoff-closure, top (commit ccad21c)
     - GDS, sign-off
     - -0.9
     - -0.9
     - 9.5
     - 0
     - 88 (removed buffers' stubs)
     - not recorded
     - 52569
   * - top-far-legs, second attempt (layout of b125172, sign-off --only)
     - GDS, sign-off
     - 12.6 (flow 17.2)
     - 0
     - 8.7 (flow 10.1)
     - 0
     - 0
     - 9830.7
     - 52534
   * - signoff-final, slice (commit b125172)
     - GDS, sign-off
     - 16.3
     - 0
     - 11.9
     - 0
     - 0
     - 9554.0
     - 62890
   * - signoff-final, top (commit b125172)
     - GDS, sign-off
     - 12.6
     - 0
     - 8.7
     - 0
     - 0
     - 9830.7
     - 52534
   * - top-far-legs, fifth attempt (layout of eff714e, sign-off --only)
     - GDS, sign-off
     - 32.4 (flow 18.7)
     - 0
     - 10.1 (flow 10.3)
     - 0
     - 0
     - 9515.6
     - 48949
   * - signoff-closed, slice (commit eff714e)
     - GDS, sign-off
     - 16.3
     - 0
     - 11.9
     - 0
     - 0
     - 9554.0
     - 62890
   * - signoff-closed, top (commit eff714e)
     - GDS, sign-off
     - 32.4
     - 0
     - 10.1
     - 0
     - 0
     - 9515.6
     - 48949
   * - slice-budgets-sites, slice (development build of 6bcfd2a, sign-off --only)
     - GDS, sign-off
     - 13.1
     - 0
     - 11.9
     - 0
     - 0
     - 9573.4
     - 63251
   * - slice-budgets-sites, top, run r12f (development build of 6bcfd2a, sign-off --only)
     - GDS, sign-off
     - 3.7 (flow 16.6)
     - 0
     - 12.2 (flow 12.3)
     - 0
     - 0
     - 9765.6
     - 52589
   * - slice-budgets-sites, top, run r13c (development build of 5dea7cf, sign-off --only)
     - GDS, sign-off
     - 35.4 (flow 35.4)
     - 0
     - 8.7 (flow 10.0)
     - 0
     - 0
     -
     - 52801
   * - slice-budgets-sites, top, run r13d (development build of 250fb42, sign-off --only)
     - GDS, sign-off
     - 10.7 (flow 23.2)
     - 0
     - 9.6 (flow 10.1)
     - 0
     - 0
     - 9840.0
     - 52890
   * - release-1.2, slice (commit 250fb42)
     - GDS, sign-off
     - 13.1
     - 0
     - 11.9
     - 0
     - 0
     - 9596.8
     - 63251
   * - release-1.2, top (commit 250fb42)
     - GDS, sign-off
     - 10.7
     - 0
     - 9.6
     - 0
     - 0
     - 9840.0
     - 52890
   * - release-1.3, top (commit 9697d79; the slice is release-1.2's)
     - GDS, sign-off
     - 22.5 (flow 17.2)
     - 0
     - 9.6 (flow 10.1)
     - 0
     - 0
     - 9958.6
     - 54015
   * - top-clock-references, run r14g (work tree on release 1.3's synthesis, from the clock trees)
     - fill, flow only
     - 36.0
     - 0
     - 10.1
     -
     - 0
     -
     - 54313
   * - top-clock-references, run r14h (from the route stage on r14g's clock trees)
     - fill, flow only
     - 22.5
     - 0
     - 10.1
     -
     - 0
     -
     - 54111
   * - top-clock-references, run r14i (the ECO on r14h's routed database)
     - fill, flow only
     - 22.4
     - 0
     - 10.1
     -
     - 0
     -
     - 54111
   * - release-1.4, top (commit e51d9f0; the slice is release-1.2's)
     - GDS, sign-off
     - 31.3 (flow 22.4)
     - 0
     - 9.8 (flow 10.1)
     - 0
     - 0
     - 9980.8
     - 54111
