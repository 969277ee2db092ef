flat-timing
===========

``make flat-timing`` timed the assembled design flat: the top's final
netlist of commit ``fa5a46f`` linked with the slice's final netlist, the
top's SPEF and each slice instance's SPEF read with ``-path``, all taken from
the two levels' sign-off runs, in both modes at SS and FF. 112,368 register
clock pins of ``clk`` and 163 of ``s_axi_aclk`` were timed; each session took
about a minute on three threads.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Boundary setup (ps)
     - Boundary hold (ps)
   * - func
     - SS
     - -86.8
     - -2,281.2
     - 5.2
     - 0
     - 9.0
     - 37.1
   * - func
     - FF
     - 46.6
     - 0
     - -1.8
     - -2.7
     - 291.2
     - 23.5
   * - shift
     - SS
     - 320.0
     - 0
     - 5.2
     - 0
     - 8,150.5
     - 37.1
   * - shift
     - FF
     - 344.5
     - 0
     - -1.8
     - -2.7
     - 8,818.5
     - 23.5

Every path that misses is a port path. The worst setup paths end at the
ready outputs of heads 6 and 7 and at the hint data outputs (-86.8 ps at
``head6_ready``), and the two hold misses start at table response inputs
(-1.8 ps at ``table_rsp_data[118]``). The port budgets count from the mean
clock arrival at the registers, and in the flat session that mean takes in
the 112,000 slice registers, while the top's own sign-off run, which times
the slices by their views, takes only the spine's registers. The flat
budgets therefore sit at another reference, and these figures are not the
ports' sign-off figures. The sessions list the 20 worst paths of each clock,
and at func SS all 20 of ``clk`` are port paths, down to -46.3 ps, so a path
inside a slice with a slack between -46.3 and +9.0 ps would not show here;
the paths across the slice boundary are listed apart and meet.

The worst paths across the slice boundary:

::

    func SS setup  +9.0  u_table_port.g_fill[0].fill_data[66]$_DFF_P_/QN -> u_slice_3/response_data[66]$_DFF_P_/D
    func FF hold  +23.5  u_slice_4/u_hint_queue.hint_data[20]$_DFFE_PP_/QN -> u_hint_merge.g_queue[4].u_queue.g_entry[0].stored[20]$_DFF_P_/D

Skew across both levels
-----------------------

The spread of the clock arrival over every register of both levels and both
clocks, against 120 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - clk (ps)
     - s_axi_aclk (ps)
     - Both (ps)
     - Verdict
   * - func
     - SS
     - 101.7
     - 12.4
     - 101.7
     - pass
   * - func
     - FF
     - 89.5
     - 6.7
     - 89.5
     - pass
   * - shift
     - SS
     - 101.7
     - 12.4
     - 101.7
     - pass
   * - shift
     - FF
     - 89.5
     - 6.7
     - 89.5
     - pass

At SS the earliest register is in slice 3 (468.9 ps) and the latest in
slice 6 (570.6 ps). The 72 register files see the clock from 486.4 to
518.0 ps and are not counted in the skew.

Not checked
-----------

225 drivers had no parasitics in every session. They were not traced
further. The flat sessions read the top's functional and shift SDC as they
stand, so the port budgets are referenced as described above.
