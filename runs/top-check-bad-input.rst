top-check-bad-input
===================

The floorplan check (``make top-check``) was run once on a bad input, to see
that it fails. The input was a copy of a placed top in which slice 4 had been
moved 4 um east, slice 0 turned from MX to R0 and ``table_req_valid`` moved
into the notch. The check read the copy through ``TOP_CHECK_DB``.

::

   check: FAIL orientation_u_slice_0 R0 FIRM, planned MX
   check: FAIL margin_u_slice_0 -145.900 um
   check: FAIL channel_u_slice_2_u_slice_4 14.044 um
   check: FAIL channels 7 neighbour pairs, widest 14.044 um, limit 12.0
   check: FAIL notch_empty 1 cells, rows, grid shapes or pins in the notch
   check: FAIL south_channels 3 channels for 2 pairs of south heads
   check: FAIL pins_table_requests 300 pins, 1 off their edge (first table_req_valid)
   check: 7 checks failed

It ended with exit code 1, which stops make. The copy was made from the
placement of run ``top-place``, which passed every check. Turning slice 0
about its origin also moved it out of its site, hence the negative margin.
