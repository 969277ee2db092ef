handoff
=======

``make handoff`` writes the hand-off views of both levels into one folder
(``build/handoff``, or ``HANDOFF_DIR``) from the final routed databases,
reads every view back, and lists them in ``MANIFEST.txt`` with the commit
and the hash of the database that each came from. Nothing of the folder is
committed. The run below took 60 s on four CPUs. It read copies of the
final databases of both levels (top ``final.odb`` sha256 ``1709b0d68c8c``,
slice ``final.odb`` ``b25c454fc260``), taken before the next top run began,
at commit ``cda6211`` with 35 paths of the tree modified.

Run of release 1.1's layouts
----------------------------

``make handoff`` and ``make handoff-flat`` ran on the clean checkout of
``eff714e`` right after its ``make signoff`` call (run record
*signoff-closed*), in about a minute each on four CPUs. Every view was read
back (``read-back: 0 failed`` at each corner, ``lef-check: 0 failed``)::

   handoff: restharrow_hat_gds: gds-check: PASS restharrow_hat 391.104 x 782.840 um, 1255591 instances, 8 of attribution_slice
   handoff: restharrow_hat_compare_SS: PASS 2308 slacks compared, largest difference 15.71 ps, 0 problems
   handoff: restharrow_hat_compare_TT: PASS 2308 slacks compared, largest difference 12.07 ps, 0 problems
   handoff: restharrow_hat_compare_FF: PASS 2308 slacks compared, largest difference 9.09 ps, 0 problems
   handoff: restharrow_hat_flat_func_SS: PASS 2308 slacks compared, largest difference 15.71 ps, 0 problems
   handoff: restharrow_hat_flat_func_TT: PASS 2308 slacks compared, largest difference 12.07 ps, 0 problems
   handoff: restharrow_hat_flat_func_FF: PASS 2308 slacks compared, largest difference 9.09 ps, 0 problems

Run of release 1.0's layouts
----------------------------

``make handoff`` and then ``make handoff-flat`` ran on the clean checkout of
``b125172`` right after its ``make signoff`` call (run record
*signoff-final*), in about a minute each on four CPUs; the manifest names
that commit, with the layout picture and ``runs/signoff.csv`` as the paths
that the run itself had changed. Every view was read back::

   handoff: lef: lef-check: 0 failed
   handoff: attribution_slice_gds: gds-check: PASS attribution_slice 118.368 x 154.710 um, 970700 instances
   handoff: restharrow_hat_gds: gds-check: PASS restharrow_hat 391.104 x 782.840 um, 1323939 instances, 8 of attribution_slice
   handoff: outline of 6 corners, 142 straps on M8
   handoff: restharrow_hat_compare_SS: PASS 2308 slacks compared, largest difference 15.58 ps, 0 problems
   handoff: restharrow_hat_compare_TT: PASS 2308 slacks compared, largest difference 11.44 ps, 0 problems
   handoff: restharrow_hat_compare_FF: PASS 2308 slacks compared, largest difference 8.98 ps, 0 problems
   handoff: restharrow_hat_flat_func_SS: PASS 2308 slacks compared, largest difference 15.58 ps, 0 problems
   handoff: restharrow_hat_flat_func_TT: PASS 2308 slacks compared, largest difference 11.44 ps, 0 problems
   handoff: restharrow_hat_flat_func_FF: PASS 2308 slacks compared, largest difference 8.98 ps, 0 problems

The read-back of every Liberty, SPEF and netlist passed at each corner
(``read-back: 0 failed``). The M8 straps of the abstract are 142, since the
top's M8 now has half the M9 pitch.

The flat sessions (``flow/handoff/flat_ports.tcl``, one a corner) link the
handed-over netlists of both levels, the top over the slice, read the top's
SPEF and each slice instance's with ``-path``, and time the ports against
the clock edge as the model does. Their port slacks equal those of the
top's netlist with the slice views line for line at SS: every port meets a
port buffer and a spine register, so no port path enters a slice. The
tolerance of 20 ps therefore holds against the flat sessions too. The
sections below describe the first run of ``make handoff`` on older
layouts; their figures are those of that run.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files
     - Written from
   * - GDS
     - ``gds/attribution_slice.gds``, ``gds/restharrow_hat.gds``
     - copies of the GDS merge of each level's final DEF (``make slice-gds
       top-gds``); the top holds its eight slices with their layout
   * - LEF
     - ``lef/attribution_slice.lef``, ``lef/restharrow_hat.lef``
     - the slice's views stage; the top's abstract as below
   * - Liberty
     - ``lib/LEVEL_CORNER.lib`` for SS, TT and FF
     - one session a corner on the final database, with the extracted
       parasitics and the functional constraints without port drivers; the
       top's session reads the slice's Liberty of the same corner
   * - SPEF
     - ``spef/LEVEL_CORNER.spef``
     - the extraction of the same session
   * - netlists
     - ``verilog/LEVEL.v``, ``verilog/LEVEL_supplies.v``
     - the final database, without and with supply pins, every cell
       included
   * - constraints
     - ``sdc/LEVEL_MODE.sdc``, ``sdc/LEVEL_MODE_resolved.sdc``,
       ``sdc/attribution_slice_budgets.sdc``
     - the mode's constraints with the boundary file written in; the same
       as the timer reads them on the final layout at SS; the slice's
       port budgets

The kit has one set of extraction rules, so the three SPEF files of a
level hold one extraction. Every net has the same total capacitance in all
three, and they differ only in the numbering of some inner nodes and in the
last digit of some coupling values, because the extraction runs on four
threads. What differs by corner is the cell and register-file views that
the Liberty models are timed with.

The constraints copies still source the sign-off installation's procedures
for the port budgets (``at_mean_arrival``). The resolved copies do not need
them, because each port delay stands there with its reference pin, chosen
at SS.
The Liberty models describe the functional mode only.

Top abstract
------------

The router's abstract writer does not give the L. With
``-bloat_occupied_layers`` it blocks the whole bounding box on every layer
from the implants to ``Pad``, and by default it blocks the notch as one
rectangle on every layer::

   LAYER M1 ;
     RECT  195.552 391.42 391.104 782.84 ;

The kit's technology LEF has no OVERLAP layer (it is commented out), so the
outline is given by the obstructions. The post-processing keeps the pins
and the macro header of the tool's abstract and writes one L-shaped
polygon on each of the 17 layers up to M7, the 73 grid straps on M8 as
rectangles, and nothing on M9 and ``Pad``, where the supply pins stand on
their M9 straps::

   abstract: L blocked on 17 layers (LVTN to M7), 73 straps on M8, nothing kept on M9 Pad

Read-back
---------

Each view is read in a fresh session. The LEF check reads the kit's LEF
and both abstracts, and the netlists are linked against the views of each
corner (the top over the slice's abstract and Liberty) before their SPEF is
read onto them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - both abstracts
     - slice 118.368 x 154.710 um with 686 pins, top 391.104 x 782.840 um
       with 1235 pins
   * - top obstructions
     - 229,628.9 um2 blocked on each of M1 to M7, the area of the L, none
       of it in the notch; 73 straps on M8; nothing on M9 and ``Pad``
   * - top pins
     - 208 west, 208 south, 249 north, 300 on the notch's south edge and
       268 on its west edge, all on M4 to M7; VDD on 17 and VSS on 18 M9
       straps
   * - GDS
     - one top cell each, extent equal to the abstract's outline; the top
       holds 8 instances of ``attribution_slice`` with their cells
   * - Liberty
     - all six read by the timer; the top's 744 setup, 740 hold and 902
       clock-to-output arcs, the slice's 305, 305 and 738 at every corner
   * - netlists
     - slice 134,388 instances and top 252,082, every master timed;
       both netlists with supply pins linked too (686 and 1235 ports)
   * - SPEF
     - every driver annotated except those without load: 33 at the top and
       24 in the slice, the unused carry and sum outputs of adders and 10
       unused read bits of the slice's tag memory
   * - constraints
     - both modes' copies and resolved files of each level read without
       error at SS
   * - slice in the top database
     - size and pin names equal those of the handed-over slice abstract

Model against the netlist
-------------------------

The flat session gives no per-port figures yet, so the top's Liberty model
was compared with a session of the top alone. In one session the model is
linked as the only instance of a netlist with the top's ports. In the other
the top's netlist is linked with the slice's Liberty and read with its
SPEF. Both read the handed-over functional constraints, port drivers
included, without the clock tree flag, so that the port delays count from
the clock edge at the pins as the model's arcs do. The worst setup and hold
slack at each data port are then compared.

The tolerance is 20 ps, 2.7% of the core period. It holds the model's error
found below and still catches a lost clock insertion delay (over 500 ps at
SS) or a view of the wrong corner (the hold slack of every timed port
differs by at least 52 ps between SS and TT).

.. list-table::
   :header-rows: 1

   * - Ports (model minus netlist, ps)
     - Count
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - head records and valids (in)
     - 408
     - -16.3
     - +14.5
     - -13.2
     - +11.8
     - -11.0
     - +8.7
   * - head ready (out)
     - 8
     - -0.3
     - -0.6
     - -0.3
     - -0.7
     - -0.5
     - -0.4
   * - table requests (out)
     - 299
     - -0.9
     - -1.2
     - -0.8
     - -1.1
     - -0.5
     - -0.7
   * - ``table_req_ready`` (in)
     - 1
     - -4.9
     - 0.0
     - -1.6
     - 0.0
     - -0.4
     - 0.0
   * - table responses (in)
     - 265
     - -0.4
     - +0.2
     - -0.3
     - +0.2
     - -0.3
     - +0.2
   * - ``table_rsp_ready`` (out)
     - 1
     - -0.7
     - 0.0
     - -0.6
     - -0.2
     - -0.3
     - 0.0
   * - hints (out)
     - 65
     - -1.1
     - -0.5
     - -0.9
     - -0.7
     - -0.9
     - -0.4
   * - ``hint_ready`` (in)
     - 1
     - -2.3
     - +1.7
     - -2.5
     - +2.0
     - -2.7
     - +2.2
   * - AXI4-Lite (in)
     - 65
     - -10.8
     - +8.8
     - -7.9
     - +7.1
     - -6.8
     - +6.1
   * - AXI4-Lite (out)
     - 41
     - -0.7
     - -0.9
     - -0.8
     - -0.7
     - -0.5
     - -0.6

::

   compare: PASS SS, 2308 slacks compared, largest difference 16.26 ps against 20.0 ps, 0 problems
   compare: PASS TT, 2308 slacks compared, largest difference 13.20 ps against 20.0 ps, 0 problems
   compare: PASS FF, 2308 slacks compared, largest difference 10.95 ps against 20.0 ps, 0 problems

1,827 of the 2,308 slacks at SS agree within 2 ps. The larger differences
are at inputs with a long wire before their first buffer. The worst,
``head7_record[34]``, has 32.5 fF of wire to ``south_repeater_184``, which
the model adds into the pin's capacitance (33.3 fF). The driving cell then
sees the whole load at once, where in the netlist the wire's resistance
shields part of it. The model is therefore 16.3 ps pessimistic in setup and
14.5 ps optimistic in hold at that port, and a chip that times the south
head inputs or ``s_axi_wdata`` on the model should keep that hold margin
there.

Two ports were not compared. The bound on the resets (``rst_n``,
``s_axi_aresetn``) is a ``set_max_delay -ignore_clock_latency``, and the
model's reset arcs hold the clock latency, so the model reads 835.3 ps of
slack at ``rst_n`` where the netlist reads 330.5 ps. A chip must apply the
370 ps bound of the resets itself. The 75 scan ports are untimed in the
functional mode in both sessions.

A flat session can be compared the same way. ``HANDOFF_FLAT_PORTS`` names
its per-port files, one a corner, written by ``write_port_slack`` after
constraints read without the tree flag, so that the port delays count from
the clock edge. A file that counts them from a reference pin is refused.

Bad inputs
----------

A copy of the folder was given a truncated top model at SS, the tool's own
abstract in place of the top's LEF and a truncated slice SPEF at TT, and was
run with a tolerance of 5 ps (``make -k``). Every check concerned failed
and make exited with 2::

   lef-check: FAIL obstruction_M1 306171.9 um2 blocked of the L's 229628.9, 76543.0 um2 in the notch
   lef-check: FAIL obstruction_M8 1 straps, 306171.9 um2
   lef-check: FAIL obstruction_M9 1 shapes
   [ERROR STA-1670] .../spef/attribution_slice_TT.spef line 2290518, syntax error at the end of the file.
   [ERROR STA-0164] .../lib/restharrow_hat_SS.lib line 34468, syntax error: a bracket is not closed
   compare: FAIL TT, 2308 slacks compared, largest difference 13.20 ps against 5.0 ps, 452 problems

A slice SPEF with 100 nets taken out, which reads without error, failed
on the annotation count, and a per-port file that counted from a reference
pin and lacked one port was refused::

   read-back: FAIL parasitics attribution_slice_TT.spef: 124 drivers without parasitics, 24 of them without load, 0 partly annotated
   compare: reference edge against pin
   compare: head0_valid is in one file only

Not checked
-----------

The models of the shift mode are not written. The slice's model is not
compared with the slice's netlist. The GDS check reads only the top cell, its extent and the slice
instances. DRC and LVS are left to the sign-off command. The abstracts carry
no antenna data. The slice's budget file is not read on its own, only as
part of the slice's mode copies. The resolved constraints take their
reference pins at SS, while sign-off picks the pin nearest the mean at each
corner.
