top-grid-slice-growth
=====================

An RTL fix made the slice's abstract grow from 117.720 x 153.900 um to
118.368 x 154.710 um, and the floorplan derived from it a die of
391.104 x 782.840 um. The power grid stage then stopped on the connectivity
check of VDD:

::

   pdn: M8 pairs at an offset of 7.650 um, centred on y 167.710
   pdn: M7 straps at an offset of 0.000 um
   pdn: 4779 grid shapes clipped out of the slice fields
   [WARNING PSM-0038] Unconnected shape on net VDD at (383.562um, 164.820um) - (383.618um, 169.810um), layer: M7.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause
-----

With the new die the search for the M7 offset ends at 0, and one strap of
the cell grid is then centred 0.216 um inside the core's east edge
(x 383.346 um), so it overhangs that edge by 0.056 um. The slice fields
ended at the core edge, and the clipping keeps every part of a shape that
lies outside a field, as it must along the spine. The overhang between
x 383.562 and 383.618 um was therefore kept in the channel between the
south tiers, a sliver of M7 and two M6 ends whose vias had been removed.

Two more faults of the same clipping showed up when the fix was tried on
other slice sizes:

* A piece kept outside the south field was never cut by the north field.
  The cell grid straps of the west spine run on north into the channel
  beside the branch, and 10 of them (8 on M5, 2 on M7) stayed there in the
  previous run. ``make top-check`` measures only the channels between
  slices, so it passed.
* The grid generator runs a slice's M7 straps past the slice edge to reach
  an M8 strap that straddles the edge. With the M8 offset of 7.650 um such
  a strap lies across the south edge of ``u_slice_0``, and all 14 VSS
  straps of that slice began 0.92 um below it. The clipping took only
  shapes wholly inside a slice for the slice's own and removed these. The
  connectivity check still passed, because the slice's M6 pins reach the
  mesh where an M6-M7 via and an M7-M8 via happen to stand on each other.

Fix
---

The clipping in ``flow/restharrow_hat/pdn.tcl`` now works as follows:

* Both fields reach the die edge on their outer sides, so an overhang past
  the core edge lies inside a field.
* Every strap is cut by both fields in turn.
* An M7 strap that overlaps a slice keeps its part over the slice.
* A strap keeps a piece in a repeater field's box only if it lies inside
  the box across its own direction. Before, either direction served, and
  at the estimated slice size that kept the 0.164 um end of an M6 strap
  without its vias.
* Pieces narrower than their layer's minimum width are dropped.

The placement also counted the congestion report of an earlier run,
because the router writes none when nothing overflows. It now deletes the
report first. The first placement of this run read "2 grid cells" from the
old report, where the router had ended with no overflow.

Slice sizes
-----------

The grid stage was run on stand-in slice views, each the slice's LEF with
its size changed and its east-edge pin shapes, the supply pins among them,
moved to the new east edge. Other pins kept their place, so some of them
lie outside the smaller outlines. Only the floorplan and the power grid
were run on these views.

.. list-table::
   :header-rows: 1

   * - Slice (um)
     - Die (um)
     - M8, M7 offset (um)
     - Previous script
     - Fixed script
   * - 117.720 x 153.900
     - 389.304 x 779.600
     - 6.840, 1.088
     - connected, 10 straps beside the branch
     - connected
   * - 118.368 x 154.710
     - 391.104 x 782.840
     - 7.650, 0.000
     - VDD fails, 3 shapes
     - connected
   * - 118.800 x 155.200
     - 392.400 x 784.800
     - 8.140, 0.000
     - VSS fails, 78 shapes
     - connected
   * - 120.024 x 156.300
     - 396.216 x 789.200
     - 9.240, 1.344
     - VDD fails, 269 shapes
     - connected
   * - 122.400 x 160.000
     - 403.200 x 804.000
     - 12.940, 0.000
     - VSS fails, 386 shapes
     - connected
   * - 96.000 x 126.000
     - 324.096 x 668.000
     - 0.540, 0.832
     - VDD fails, 22 shapes
     - connected

With the fixed script every size left no M5 to M7 shape of the cell grid
in a field outside the slices and the repeater fields' boxes, one M7 strap
of each supply in each repeater field, and the full set of M7 straps of
each supply over every slice (11 at 96 um, 13 or 14 at the other widths). The fields bounded by the die and the double cut
alone still failed at 120.024 and 122.400 um, on the slice straps.

Before and after
----------------

The grid of the real slice view:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous slice
     - New slice, previous script
     - New slice, fixed script
   * - connectivity check
     - passed
     - VDD failed
     - passed
   * - cell grid straps in the channel beside the branch
     - 10
     -
     - 0
   * - VSS straps on M7 over ``u_slice_0``
     - 14
     -
     - 14
   * - grid shapes on M5 to M7 in the crossings (``top-check``)
     - 28
     -
     - 26

The placement log of the previous slice was overwritten by this run, so
its figures cannot be compared here. The first placement of this run,
with only the fields bounded by the die, had no VSS straps over
``u_slice_0``. The grid changes the router's blockages, so the figures move:

.. list-table::
   :header-rows: 1

   * - Figure
     - First fix
     - Final
   * - WNS, placement estimate (ps)
     - -35.3
     - -50.0
   * - TNS, placement estimate (ps)
     - -302
     - -173
   * - hold, placement estimate (ps)
     - -0.2
     - -0.2
   * - slew violations, placement estimate
     - 197
     - 162
   * - WNS, global routes (ps)
     - 10.8
     - 10.8
   * - TNS, global routes (ps)
     - 0
     - 0
   * - hold, global routes (ps)
     - -0.7
     - -1.1
   * - slew violations, global routes
     - 88
     - 74
   * - overflow, global routes
     - 0
     - 0
   * - south head legs, longest (um) and worst slew (ps), port side
     - 176.1, 269.4
     - 177.3, 229.2
   * - south head legs, longest (um) and worst slew (ps), channel side
     - 221.2, 211.2
     - 188.7, 170.4
   * - far slice outputs over 320 ps at their repeaters
     - 33
     - 24
   * - south head inputs, worst slack (ps)
     - 37.7
     - 53.3
   * - south head ready outputs, worst slack (ps)
     - 27.3
     - 33.1
   * - cells, without slices and taps
     -
     - 62,302

``make top-check`` passed every check. The worst path on placement
estimates runs from the hint port register to ``hint_valid`` (-50.0 ps).

Not checked
-----------

When this run was made, the checks of the flow could not see either of the
two silent faults above: ``top-check`` looked only at the channels between
slices, and the connectivity check passes a slice that has lost the M7
straps of one supply. Both were counted by a scratch script on the grid
database, and ``top-check`` has since gained the checks described below.
The static drop has not been analysed, and nothing was routed in detail.

Two checks in ``flow/restharrow_hat/check.tcl`` now cover both faults.
``branch_channel`` counts the cells and the grid shapes on M5 to M7 in the
channel between the north slices and the first row of the branch, and
``slice_straps`` counts the M7 straps of each supply over every slice and
fails unless every slice has the same number, at least one, of each. On the
placed design ``make top-check`` passes all 51 checks:

::

   check: PASS branch_channel 0 cells, 0 grid shapes on M5 to M7 in the channel from x 126.432 to 136.458 above y 455.420, 592 M4-M5 vias at its edge
   check: PASS slice_straps VDD 13, VSS 14 M7 straps over the 8 slices

In a copy of the placed database, five VSS M7 straps over ``u_slice_0``
were deleted and a VDD M7 piece (130.000 to 130.544 um, y 500 to 540 um)
was added in that channel. The check then stopped with exit status 1:

::

   check: FAIL branch_channel 0 cells, 1 grid shapes on M5 to M7 in the channel from x 126.432 to 136.458 above y 455.420, 592 M4-M5 vias at its edge
   check: FAIL slice_straps VDD 13, VSS 9 to 14 M7 straps over the 8 slices (short: u_slice_0 VSS 9)

The 592 M4-M5 vias are not counted as faults. They belong to the rail stacks
on the first VSS M5 strap of the branch (x 136.386 to 136.506 um). The
clipping leaves that strap only 0.048 um wide east of the row edge, while
its vias reach 0.072 um into the channel. Whether this passes the design
rules has not been checked.
