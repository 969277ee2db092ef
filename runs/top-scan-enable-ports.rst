top-scan-enable-ports
=====================

Three classes of the top's sign-off misses on the layout of ``fa5a46f`` (run
record *signoff-top*) came from cells that the flow either never built or
later took out:

::

    fail slew/func/SS: 5 pins over; worst u_slice_7/scan_en 0.3488 ns (at most 0.3198), south_mouth_140/A 0.3361 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, s_axi_aresetn
    fail rule/M5.AUX.3: 406 of 'M5 may not bend' at (136.46, 455.42) in restharrow_hat, (136.46, 455.74) in restharrow_hat, (136.46, 455.78) in restharrow_hat and 403 more; stock blocks have none

Scan enable
-----------

Both modes hold ``scan_en`` constant, so no timing repair sees its tree,
and the placement's one repair with the case lifted left a net from the
spine across slice 6 to the pin of slice 7. The placement stage now builds
the tree by query: a buffer in the first spine row of each slice's column
for the slice pin (beyond the near slice for a far one), whose leg is kept
on M6 and M7; a buffer for each cluster of up to 24 spine pins in a 20 um
square; and a buffer for each run of up to 16 clusters in an 80 um square.
The repair builds only the trunk from the port buffer to the 8 slice
buffers and the region buffers, and the tree below the trunk is kept as
built. The ECO repairs the slew of the tree alone with the case lifted,
with every other cell and net held. The finish stage counts slew,
capacitance and fanout violations in both modes with ``scan_en`` free, and
the routed gate (``flow/route_gate.py``) fails on any.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Violations with ``scan_en`` free, both modes
   * - ECO repair of every net with ``scan_en`` free
     - the repair's
     - not reached: the repair resized 1,192 cells and added 1,952 buffers
       on global-route estimates, and the router left 20,528 markers
   * - clusters, trunk by the placement's repair
     - 745 clusters
     - 124 (the trunk's buffers and the clusters' inputs, up to 381.6 ps)
   * - regions over the clusters, ECO repair of the tree alone
     - 54 regions, 752 clusters
     - 4 (the leg to slice 7, 368.6 ps, whose buffer the repairs had sized
       down from BUFx12f to BUFx2)
   * - the tree kept as built, BUFx16f for the slice legs
     - 53 regions, 743 clusters
     - 12, all at far slice outputs on their legs (up to 424.1 ps), none
       on the scan enable tree

The far slice outputs then went over the limit on some runs and not on
others, as their legs took M5 in the spine. Their legs are now kept on M6
and M7.

Port buffers
------------

Every signal port that meets logic or several cells gets a buffer beside
its pin at placement. A repair later removed the buffers of ``rst_n`` and
``s_axi_aresetn``, and in another run hung a remapped gate on the net of
``s_axi_wdata[3]`` ahead of its buffer. The port buffers and the nets
between them and their pins are now kept. The clock ports get no port
buffer: their nets meet the root buffers of their trees, and the buffer
there only added about 34 ps at FF to ``clk`` (run record
*cells-by-function*). The top's floorplan check now fails on an input port
that meets anything but a buffer or an inverter, or on an output port that
a buffer or an inverter doesn't drive. On the final layout of ``fa5a46f``
it failed:

::

    check: FAIL port_buffers 2 ports meet logic with no buffer: rst_n at u_core_reset_sync.stage\[0\]$_DFF_P_; s_axi_aresetn at u_axi_pin_sync.stage\[0\]$_DFF_P_

Grid slivers
------------

The branch's first VSS M5 strap straddled the branch's west edge, and the
clipping of the grid out of the slice fields kept the 0.048 um of it inside
the branch, with the rails' M2 to M5 via stacks on it. The grid stage now
drops every strap piece that is narrower than its strap, with the vias and
the M3 and M4 via pads on it (one sliver and 2,368 vias and pads), and the
rails of that edge take the next strap, 2.16 um east. The floorplan check
fails on any such piece; on the old layout:

::

    check: FAIL grid_slivers 1 strap pieces narrower than their strap: VSS M5 0.048 um wide at (136.458, 455.420)

Not checked
-----------

The figures of this record are the flow's. The sign-off command's reading
of the final layout, with its DRC deck, is in run record
*signoff-closure*.
