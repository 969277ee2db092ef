slice-draft-repair
==================

The slice flow was first run through placement on a draft of the slice RTL,
with ``PENDING_LINES`` at 8, to find out what placement needs in order to
reach the clock. The placement script then ran global placement, port
buffers, ``repair_design`` and detailed placement, and timed the result.

The worst paths ran from the fill response registers into the merge of the
pending-line deltas, through long buffered fan-out nets:

::

   Startpoint: response_valid$_SDFF_PP0_
   Endpoint: merge_delta[38]$_DFFE_PP_
      11   19.9   88.0  120.5  398.2 v load_slew20622/Y (BUFx3_ASAP7_75t_R)
                             -44.7   slack (VIOLATED)

The paths were sized for the placement-free estimate of synthesis, so a
setup repair against the ideal clock (``repair_timing -setup``) was added
after the first detailed placement, followed by a second one. The script
reports the slack before and after it, and keeps the worst paths before the
repair in ``place_paths_unrepaired.txt``.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
   * - without setup repair
     - -44.7
     - -4389
   * - with setup repair
     - 22.1
     - 0

After the repair the slice had 70,207 cells, 14.1% of them SLVT.

The draft was still being written, so these figures only show the step's
effect. The clock tree, hold and routing were not run.
