top-first-route
===============

The top went from placement to GDS with the routed slice's views: scan
stitching (four chains on ``clk`` and one on ``s_axi_aclk``), both clock
trees, routing, the timing ECO, fill and the GDS merge with the eight slice
instances. Each run takes 15 to 25 minutes on eight threads, most of it in
detailed routing. The runs below decided the clock structure, two
constraints, one RTL change and the repair steps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Markers
   * - 1
     - first pass
     - -216.2
     - -23,826
     - 10.1
     - 1
   * - 2
     - clock buffers for the outer slices, insertion delay in placement,
       the port register on an enable
     - -37.7
     - -1,457
     - 10.1
     - 0
   * - 3
     - no slew repair on global routes
     - 19.0
     - 0
     - 11.3
     - 1
   * - 4
     - north pins clear of the notch corner
     - 5.5
     - 0
     - 12.0
     - 0
   * - 5
     - the slice with wider M5 straps
     - 9.3
     - 0
     - 12.0
     - 0
   * - 6
     - a buffer beside every port pin
     - 4.9
     - 0
     - 12.4
     - 0

All figures are the flow's own, on extracted parasitics at SS for setup and
at FF for hold, in both modes.

Clock pins of the outer slices
------------------------------

The first tree left the clock pins of slices 0, 3, 5 and 7, which face a
channel and not the spine, on single wires from leaf buffers in the spine,
168 um away for the south slices. Their slew was 350 ps on placement
estimates (finding R24). A buffer for each, in the nearest repeater field or
at the branch, brought them to about 100 ps. The tree builder first built a
tree of its own on the net behind each new buffer, from the spine again;
``set_dont_touch`` on those four nets keeps it off them.

Placement without the slices' insertion delay
----------------------------------------------

The slices' views put their own insertion delay (about 260 ps at SS) into
every arc. With ideal clocks the placement therefore saw paths out of a
slice 260 ps too late and paths into a slice 260 ps too early, and after the
tree the fill paths into the far slices missed by up to 216 ps. The
placement now gives the slices' clock pins a latency of minus the insertion
delay, read from the slow view, so that it weighs these paths as the
balanced trees will time them.

Ready inputs at a clock gate
----------------------------

The hint port's ready input, 370 ps after the clock, went through a clock
gate's enable (finding R25):

::

    Endpoint: u_hint_merge.u_hint_port.u_main_gate.u_icg
                      486.6  486.6   clock network delay (propagated)
                      370.0  856.6 ^ input external delay
                      346.0 1086.7   clock network delay (propagated)
                            -112.6   slack (VIOLATED)

The gate sees its edge 140 ps before the registers below it. The port
register now takes an enable instead, in the hint port and the table request
port alike.

Constraints
-----------

The asynchronous resets first took their input delay from the mean clock
arrival, so after the tree their 370 ps bound counted 411 ps of clock
latency at launch and missed by 123 ps. They now take their clock's edge
alone. In functional mode the paths through the scan ports to and from the
far slices missed by up to 564 ps; with ``scan_en`` held low they carry no
data, and the functional mode now gives them false paths (the shift mode
times them).

Slew repair on global routes
----------------------------

The routing stage's repair on global routes made the worst slack worse, from
-47.7 to -155.9 ps in run 2 and from -18.1 to -191.3 ps in the next try. The
slew repair strung ten BUFx2 along one fill bit to slice 3, 500 ps in all.
Run 3 drops the slew repair there, and the repair on global routes then
gains (-18.1 to -11.2 ps) instead of losing.

The last marker
---------------

Run 3 left one router marker, a spacing between the pin of ``hint_data[13]``
and the notch's obstruction at the north edge's corner. The branch's pins
now stop 0.2 um short of the notch, and runs 4 to 6 route with none.

Run 6 is the layout of the top's sign-off run (run record *signoff-top*),
where the command's extraction reads the south head inputs 36 ps worse than
the flow's own.
