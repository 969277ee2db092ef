slice-first-placement
=====================

The first slice RTL was taken through synthesis, floorplan, power grid, scan
swap and placement at ``PENDING_LINES`` 8 (run slice-p8) and 4 (run
slice-p4), and held to the floorplan and scan check. Timing is at SS with
the derates, the 22 ps uncertainty and ideal clocks, on placement
parasitics. Each run took under a minute on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-p8
     - slice-p4
   * - synthesized cells
     - 51,459
     - 42,396
   * - core (um)
     - 116.0 x 152.3
     - 107.4 x 140.9
   * - WNS before setup repair (ps)
     - -228.5
     - -4.3
   * - WNS (ps)
     - 29.4
     - 32.4
   * - TNS (ps)
     - 0
     - 0
   * - hold, ideal clocks (ps)
     - 31.6
     - 30.7
   * - placed cells
     - 69,294
     - 57,169
   * - standard-cell area (um2)
     - 9,436
     - 7,716
   * - SLVT share of cells
     - 13.5%
     - 15.3%
   * - utilization, outline and placed
     - 62.0%, 67.9%
     - 61.9%, 67.8%

Both meet the placement goal of -37 ps. Before the setup repair, the worst
paths of slice-p8 ran from the merge select into the staged total of a merge
lane:

::

   Startpoint: merge_on_s4[1]$_SDFF_PP0_
   Endpoint: g_lane[1].staged_total_sum[20]$_DFFE_PP_
      35   22.7   73.4   39.0  164.4 v _064166_/Y (INVx3_ASAP7_75t_L)
       2    4.2  156.3  102.6  489.7 ^ _069801_/CON (FAx1_ASAP7_75t_R)
                            -228.5   slack (VIOLATED)

The select fans out to 35 pins and then drives a row of small full adders
whose slew reaches 180 ps. The repair sized them and split the fan-out. After
it, the worst path is 52 ps of clock to output, 597 ps in 22 cells of the
same adder and 40 ps of setup:

::

   Startpoint: s3_valid$_SDFF_PP0_
   Endpoint: g_lane[2].staged_total_sum[23]$_DFFE_PP_
                              29.4   slack (MET)

The ten worst endpoints of slice-p8 after the repair all lie in the merge
lanes (staged totals, merged deltas and result entries), within 29 to 32 ps
of slack. In slice-p4 the worst path before the repair was the tag compare
from the tag macro into the LRU bits (-4.3 ps), and after it the merge lanes
and the hint queue, from 32 ps.

The clock tree, hold repair and routing were not run, and the register files
are timed by their typical-only view, so these figures are estimates. The
scan inputs are still tied low.
