Slice port budgets
==================

The attribution slice is hardened once and placed eight times at the top,
so one set of port budgets must hold at every site. Every slice input is
captured in a register at its pin and every output leaves from a register,
except the fan-out of ``rst`` and the scan ports. The budgets therefore
split each period between one register-to-pin wire at the top and one
pin-to-register path in the slice. You find them in
``constraints/attribution_slice/boundary.sdc``, which both modes read.

Sites and wires
---------------

The pins are on the slice's north edge. A slice next to the spine has that
edge towards the spine, and its far partner, which stands behind it, is
reached on M7 over the near slice. The channels between slices hold no
cells, so the wire to a far slice has no repeater between the spine and the
pin.

.. list-table::
   :header-rows: 1

   * - Site
     - Path from the spine register to the slice pin
     - Length
     - R
     - C
     - Wire delay
   * - near
     - 54 um across the spine, 10 um channel, 48 um along the edge
     - 110 um
     - 1.4 kOhm
     - 16 fF
     - 9 ps
   * - far
     - the near path, 126 um over the near slice, 10 um channel
     - 250 um
     - 3.1 kOhm
     - 37 fF
     - 44 ps

The wire figures are those of M7 in the platform's RC table
(12.5 Ohm/um, 0.147 fF/um), and the delay is 0.38 RC of a distributed line.
The far site sets the late budgets and the near site the early ones. The
lengths follow the planned outline of 96 x 126 um. The slice as built at
eight pending lines is 117.7 x 153.9 um, which makes the far wire about
280 um long (3.5 kOhm, 41 fF, 53 ps), and the budgets below still hold with
margin. On the first top placement the unbuffered leg over the near slice
carried up to 58.3 fF to its repeater in the spine's first row, and the
slice's output drivers, sized for 38 fF, gave up to 280 ps of slew at the
pins and over 320 ps at the repeaters (the top's run with the scan swap).
The output load is therefore 60 fF, so that the slice's repair sizes its
output drivers for the far leg.

Late budgets
------------

The cell delays below are from the slow Liberty (SS, 0.63 V, 100 C), with
DFFHQNx1 for the spine register and BUFx8 as the spine's wire driver, and
the 5% late derate added.

.. list-table::
   :header-rows: 1

   * - Direction
     - Top's part at the far site
     - Budget
     - Left for the slice
     - Slice's need
   * - input
     - 68 ps clock to output, 69 ps driver into 37 fF, 44 ps wire: 190 ps
     - 330 ps
     - 389 ps
     - about 80 ps (port buffer and register setup)
   * - output
     - 44 ps wire, 40 ps setup of the spine register: 88 ps
     - 330 ps
     - 389 ps
     - 144 ps (register and port buffer into 38 fF, before the load
       rose to 60 fF)

The slice's part is 740.7 ps less the budget and the 22 ps setup
uncertainty. Both sides keep more than 100 ps of margin, because the top's
placement of the spine registers is not final. The ``rst`` input has the
same budget, and its fan-out tree inside the slice must fit in the 389 ps
that are left.

Early budgets
-------------

Inputs have a minimum delay of 0. The fastest spine register (an SLVT
DFFHQNx1 at the fast corner) reaches the pin no sooner than 21 ps after the
clock, so 0 keeps the slice's hold repair on the safe side. Outputs have a minimum delay of
-15 ps, which is the hold requirement of the spine register at the slow
corner with no credit for the wire, so the slice must hold its outputs for
15 ps after the mean clock arrival.

Port groups
-----------

Every delay counts from the mean clock arrival at the slice's registers
(``at_mean_arrival clk``), which is the ideal clock until the tree is
built.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Input delay (max, min)
     - Output delay (max, min)
   * - reset
     - ``rst``
     - 330, 0 ps
     -
   * - records
     - ``rec_valid``, ``rec_data``, ``rec_credit``
     - 330, 0 ps
     - 330, -15 ps
   * - requests
     - ``req_*``
     - 330, 0 ps (``req_credit``)
     - 330, -15 ps
   * - responses
     - ``rsp_*``
     - 330, 0 ps
     -
   * - hints
     - ``hint_valid``, ``hint_data``, ``hint_credit``
     - 330, 0 ps (``hint_credit``)
     - 330, -15 ps
   * - flush and events
     - ``flush_start``, ``flush_done``, ``event_*``
     - 330, 0 ps
     - 330, -15 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 330, 0 ps
     - 330, -15 ps

The same delays stand in the shift mode, where the clock is 10 ns and
``scan_en`` is held at 1.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Setting
     - Reason
   * - ``clk``
     - driver BUFx8_ASAP7_75t_R
     - the last buffer of the top's clock tree, at the limit of drive 8
   * - other inputs
     - driver BUFx4_ASAP7_75t_R
     - a buffer at the spine end of the wire, as the top's repair places
       them; the wire's own delay and slew are in the budget
   * - outputs
     - load 60 fF
     - the far-site leg as the top's placement measures it (58.3 fF from
       slice 5's ``hint_data`` pins to the spine repeater) and that
       repeater's input

The timing views are written without the drivers, because a driver on the
clock port would be counted into every arc of the view. The views flow sets
``sdc_no_drivers`` before it reads the constraints.
