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

Channel crossings
-----------------

Once the south head nets were split at the channel crossings (run
``top-south-repeaters``), the check was given rules for the crossings and
run again on a bad copy of the placement of run ``top-scan-place``. In the
copy a spine buffer had been moved into the channel between slices 3 and 5,
a second one into the crossing of heads 6 and 7, the crossing repeater of
``head4_record[13]`` up into the spine, and a piece of M7 strap added in the
channel between slices 2 and 4.

::

   check: FAIL channels_plain 1 cells in 8 channels outside the 2 crossings
   check: FAIL crossing_0 103 repeaters of head4 and head5, 42 taps, 0 other cells, 1 nets off the plan (first head4_record[13])
   check: FAIL crossing_1 104 repeaters of head6 and head7, 42 taps, 1 other cells, 0 nets off the plan
   check: FAIL channel_straps 1 grid shapes on M5 to M7 in channels outside the crossings, 28 inside them
   check: 4 checks failed

The check ended with exit code 1, and the placement itself passed every
check. The crossings had not been part of the channels that the check
scanned at all, since each lies between four slices and not between two,
so a cell there would have passed before.
