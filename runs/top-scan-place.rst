top-scan-place
==============

The top was placed again with its flops swapped for scan flops, the south
head nets split at the channel crossings (run ``top-south-repeaters``) and
a second setup repair on global routes. The figures below are those of the
top's latest synthesis (35,010 cells, 16,427 registers) with the slice view
of 117.720 x 153.900 um, so the floorplan is that of run ``top-place``. The
changes to the placement were worked out on the synthesis before it
(34,835 cells, the same registers), and the flow gives the same layout
from the same netlist every time.

Scan swap
---------

A new stage (``make top-scan``) runs between the power grid and the
placement. It replaces each flop by the scan flop of the same drive and
threshold under the same instance name, connects SE to ``scan_en`` and ties
SI low, one tie cell per flop, until the chains are stitched. The clock
gates already have their SE on ``scan_en`` and stay as they are.

::

   scan: swapped 16427 flops
   scan: 218 ICGx1
   scan: 16425 SDFHx1
   scan: 2 SDFHx2
   scan: SE of 16427 flops on scan_en, SI tied low

The functional constraints hold ``scan_en`` at 0, and the repair leaves a
port under case analysis with all its loads unless it is told otherwise,
so the placement repairs with ``-case_ports``. That built a tree of 688
buffers, with at most 44 scan flops on one net.

Changes to the placement
------------------------

After the swap the worst paths were the hint outputs at the north edge,
from the hint port register near the inner corner up the branch to the
pins, about 430 um:

::

   u_hint_merge.u_hint_port.out_data[9]$_DFF_P_ -> hint_data[9]
   placement estimate -103.2 ps, global routes -69.9 ps, five BUFx2 and BUFx3 on the way

The placement estimate times these wires with the platform's mean wire,
about two and a half times the resistance of M7, so the setup repair after
the first legalization aimed at the wrong figures and gave up early
(``The target was taken to be out of reach``). The placement now routes
globally, repairs setup again on the global-route parasitics and legalizes
once more.

A fresh global route of the same placement then gave -17.0 ps where the
flow's own gave -4.7 ps. The difference was one far slice leg that the
fresh route took round slice 6 instead of over it:

::

   u_slice_7/req_data[242] -> far_repeater_1770 -> u_table_port.g_request[7]...stored[242]   -17.0 ps
   far_leg_1770 global route 322.6 um: M2 111.7, M3 166.4, M6 23.4, M7 14.3 (and short pieces)
   slew 114.6 ps at the slice pin, 832.9 ps at far_repeater_1770/A

The far slice legs are now kept on M5 to M7, like the south head legs.

A repair of slew on the global routes (``repair_design`` ahead of the
second setup repair) was tried and dropped. It inserted 1,737 buffers,
mostly against coupling on nets over the slices, took the slew violations
only from 94 to 79 and left the hint outputs at -26.9 ps.

Results
-------

Timing is at SS with ideal clocks and the uncertainty and derates of the
functional mode. Cells and area leave out slices and taps, and include
16,430 tie cells that the stitching will remove.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place
     - top-scan-place
   * - WNS, placement estimate (ps)
     - 11.9
     - -21.7
   * - TNS, placement estimate (ps)
     - 0
     - -85
   * - hold, placement estimate (ps)
     - -17.0
     - -1.4
   * - WNS, global routes (ps)
     - -32.4
     - 11.1
   * - TNS, global routes (ps)
     - -93.4
     - 0
   * - hold, global routes (ps)
     -
     - -1.9 (TNS -4.6)
   * - slew violations (placement, global routes)
     - 215, 292
     - 165, 100
   * - global route overflow
     - 5 grid cells
     - 6 tracks on 6 edges
   * - cells
     - 43,637
     - 61,625
   * - cell area (um2)
     - 7,681
     - 9,690
   * - SLVT share of cells
     -
     - 9.1%

The worst path on the global routes is a far slice's hint output (next
section). On placement estimates the hint outputs at the north edge are
the worst (-21.7 ps at ``hint_data[37]``). The worst hold paths, -1.9 to
-0.9 ps, end at the table response registers, from their ports. The
overflow lies where far slice legs turn over slice 2, whose rows give no
horizontal track.

Of the 100 slew violations on the global routes, 58 are at the inputs of
the far slices' repeaters, 36 at the fill inputs (``rsp_data``,
``rsp_index``) of the far slices, 26 of them on slice 3, and 6 at other
slice inputs, among them ``scan_en`` and three ``scan_in``.

A fresh global route of the final placement in a session of its own gave
+31.7 ps, with the same path 20 ps better, so a leg's route still moves its
slack by that much.

Far slice outputs
-----------------

Every output of a far slice drives an unbuffered leg of about 170 um on M7
over its near slice, and these legs are not to be buffered. The slice's
output drive decides their slew. The worst path on the global routes is
one of them:

::

   u_slice_5/hint_data[19] (attribution_slice)    58.3 fF  261.3  233.1  233.1
   far_repeater_838/Y (BUFx2_ASAP7_75t_R)         19.8 fF  166.4  319.6  552.7
   rebuffer18281/Y (BUFx2_ASAP7_75t_R)             5.8 fF   52.4  104.7  657.4
   u_hint_merge.g_queue[5].u_queue.g_entry[0].stored[19]$_DFF_P_/D       659.6   +11.1 slack

The placement writes the slew at each far slice output and at the repeater
behind it to ``reports/far_slice_outputs.rpt``. Of 1,460 such outputs, 58
are over 320 ps at the repeater (median 164 ps, worst 508 ps): 28 behind
slice 5, 28 behind slice 7 and 2 behind slice 3. Slew at the slice pin
itself runs to 279 ps.

.. list-table::
   :header-rows: 1

   * - Slice output
     - Slew at the pin (ps)
     - Slew at the repeater (ps)
   * - ``u_slice_5/hint_data[19]``
     - 261.3
     - 507.7
   * - ``u_slice_5/event_writeback``
     - 276.6
     - 500.6
   * - ``u_slice_5/hint_data[18]``
     - 263.7
     - 484.6
   * - ``u_slice_5/hint_data[16]``
     - 262.6
     - 477.0
   * - ``u_slice_5/req_data[223]``
     - 238.0
     - 471.9
   * - ``u_slice_5/req_data[193]``
     - 279.4
     - 468.0
   * - ``u_slice_7/req_data[175]``
     - 250.2
     - 451.7
   * - ``u_slice_5/req_data[49]``
     - 264.2
     - 444.4

The hint outputs over the limit at the repeater are ``hint_data`` 11, 12,
16, 18, 19, 23, 37, 40, 42 and 43 of slice 5, 4, 7, 24, 33, 48, 50, 54 and
62 of slice 7, and 40 of slice 3, with 188 to 264 ps at the slice pins.

Early sign-off
--------------

``signoff run signoff/restharrow_hat.toml --early build/restharrow_hat/placed.def
--out build/signoff/early_top`` ended in SIGNOFF FAIL. The lock, the taps
(all 61,625 cells on a row), the exceptions and the constrained endpoints
passed. The SDC check failed on the scan ports:

::

   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.33] ns as written at SS)
         fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.33] ns as written at SS)

The functional constraints give the scan ports of the slices' chains
330 ps of port delay, and the top's limits have no port budget for them.
Neither the constraints nor the limits belong to the layout.

Unchecked
---------

No clock tree, detailed route or extraction has run, so setup and hold
are ideal-clock estimates. The ``scan_en`` tree was built against the
functional constraints, where the net is constant, and has not been timed
in shift mode.
