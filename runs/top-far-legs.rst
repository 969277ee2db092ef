top-far-legs
============

The top's checks of the closure layout (``c689a36``, run record
*signoff-closure*) left four rows under the top in ``signoff/pending``:
six far slice outputs over the slew limit, -0.9 ps of setup into slice 3,
the static drop of 2.026% and the placement legality item without a
verdict. This record follows them through the rounds of the next layout.
Figures of sign-off come from ``signoff run --only`` on each round's
layout, with an ``--out`` of its own; the flow's figures from its logs.

Failing lines
-------------

At ``c689a36``::

    fail slew/func/SS: 6 pins over; worst far_repeater_1782/A 0.4066 ns (at most 0.32), far_repeater_1868/A 0.386 ns (at most 0.32)
    fail setup/func/SS: -0.0009 ns, u_table_port.g_fill[0].fill_data[72] to u_slice_3/rsp_data[72]
    fail drop/VDD: 2.026% (at most 2.0)
    error legal: check_placement gave no verdict

Static drop
-----------

Cause: the analysis puts each slice's current (108.1 mW at sign-off's
workload) on the grid nodes at the slice's centre, and from there it climbs
over the slice's M6 supply pins to the top's M7 straps and through the M7
to M8 vias to the M9 mesh. The currents of sign-off's run showed about 8 mA
in each M8 to M9 via over the slice column, and the slices, not the spine,
held the worst node (u_slice_7 at 323.9, 85.8).

``make top-ir`` (new) estimates the drop on the grid stage's database in
about two seconds: the slices at the sign-off's power, each M9 strap a
source along its length, the platform's layer resistances with M8 and M9
set to the extraction rules' values. On the grid of ``c689a36`` it read
1.784% where sign-off read 2.026%, so it reads about an eighth low. Four
grids were built from the same floorplan and estimated:

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate
   * - as at ``c689a36`` (M7 8.64 um, M8 21.6 um, M9 21.6 um)
     - 1.784% at u_slice_6
   * - M9 at 10.8 um (twice the sources)
     - 1.596% at u_slice_2
   * - M7 at 4.32 um (also over the slices, where the far legs run)
     - 0.953% at u_slice_2
   * - M8 at 10.8 um
     - 0.784% at u_slice_7
   * - M8 and M9 at 10.8 um
     - 0.674% at u_slice_3

Fix: M8 at 10.8 um. It carries no signal, so the routing is unchanged, and
it doubles the M7 to M8 vias over every slice. Sign-off's ir check on the
second attempt's layout (below) read 1.43% on VDD (10.0 mV, at the centre of
u_slice_6) and 1.28% on VSS, both within 2.0%. The estimate read 0.784%
for that grid, so it ranks grids but reads low, by more on the denser
grid; it is not a substitute for the check.

Placement legality
------------------

Cause: sign-off's placement checker stops with a range error on the top's
database while the hint port's placement region exists. Clipping the
region to the last row (it reached 1.2 um above it) did not help: the
checker stopped again (``index 2131 of 1673``). On the same layout, with
only that region removed, the open placement checker gave a verdict and
found nothing illegal; with the two south repeater regions left in, too.

Fix: the finish stage drops the placement regions once every placement
step has run. They only guided placement, and the placement is unchanged.
The clipping to the rows stays. Sign-off's placement check then passed its
four items on the second attempt's layout.

Far slice legs
--------------

Cause, from the parasitics of sign-off's run at ``c689a36``: the six legs
over the limit had 44 to 48 fF of coupling against 12 to 30 fF for the
legs that passed, at the same 2.4 to 3.5 kOhm. The flow's extraction gives
the same totals (within 15%), but spreads the coupling along the wire where
sign-off's puts it at the far end (run record *top-correlation*). Ranked by
resistance times coupling on the flow's own extraction, the five worst of
2,170 legs (107 to 144 ps) were the five legs over the limit at sign-off.
Global routing does not foresee them: at placement those legs read 132 to
159 ps of slew, far from the worst.

Fix, as a scripted step of the timing ECO: the far slices' nets whose
product of resistance and coupling on the flow's extraction exceeds a
limit get a non-default rule of more spacing on M6 and M7, lose their wires
and are routed again before the repairs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Three times the spacing above 75 ps (313 nets)
     - the router left 235 markers at the near slices' pin edges, and the
       extraction refused the layout; stopped
   * - Twice the spacing above 95 ps (58 nets)
     - routed clean; wns +17.5 ps after the ECO. At sign-off the six legs
       of ``c689a36`` passed, and five other pins failed (below)

The five pins of the second attempt, at SS::

    u_slice_3/rsp_data[71]     0.396 ns
    u_slice_3/rsp_data[123]    0.384 ns
    far_repeater_1191/A        0.371 ns
    u_slice_3/rsp_data[102]    0.356 ns
    rebuffer32636/A            0.350 ns

Three are bits of the west column's fill bus into slice 3, and one is a
scan output of slice 3: placement gave repeaters only to far pins whose
nets stay on one side of the spine and reach no port, so the repair
buffered these in the spine up to 60 um aside from the pin's column, and
the legs ran 210 to 230 um. The fifth is a leg of 168 um that the router
drew as 286 um round a crowded track; 55 far legs were drawn over 1.3
times their span.

A third attempt gave every signal pin of a far slice but the clock and
scan enable its repeater in line with the pin at the spine's edge (2,728
repeaters against 2,170), and the ECO's step routed the detoured legs again
on the rule too (109 of them). The near slices' pin edges, where the top's
M7 straps over the slices end (y 327.6 um), could not take the added legs:
the route stage ended with 2 markers (corner spacing and shorts on M7
beside the strap ends), and the ECO's routing with 7 (5 shorts on M7, 2 cut
spacings on V6), which the extraction refused. That attempt was stopped and
taken back; the flow is the second attempt's.

Those five pins stayed in ``signoff/pending`` at ``b125172``, with the
flow's own reading of far_repeater_1191/A (363.4 ps) listed for the route
gate.

Fourth and fifth attempts
-------------------------

Cause, read on ``b125172``'s database: the four legs of slice 3 ran from
buffers that the repair had put 41 to 60 um aside from the pin's column,
and sign-off read them at 1.34 to 1.37 times the flow's slew (396.0 ps
against 295.2 ps for ``rsp_data[71]``), while the far legs in line read
within 2% of it. far_repeater_1191/A belongs to a pin of slice 5 that lies
under one of the top's M7 straps over slice 4 (x 168.336 to 168.880 um), so
its leg had to leave the pin's column and was drawn 35 um west and back.

The fourth attempt moved, in the ECO, each buffer that served only a far
pin whose leg was over the limit over 1.4 on the flow's extraction into the
first spine row in line with the pin, and routed the far legs over 90% of
the limit again. It never reached an extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO's incremental route
   * - route of ``b125172``, 21 buffers moved, 2 legs routed again
     - 47 markers: cut spacing on V6 and end-of-line spacing on M7 against
       the VSS straps that start at y 327.61 um, 0.19 um beyond the near
       slice's pin edge
   * - same, idle buffers also removed after the global-route repairs,
       7 buffers moved
     - 55 markers at the same strap ends
   * - same, with the grid's pin edge bands (below)
     - 10 markers, 7 after mending: three shorts where a moved leg took the
       M7 track of a fill bit's leg that still ran aside, six dead ends on
       one south head leg

Two fixes came out of this. The power grid now keeps M6 and M7 straps, and
the vias on them, out of a band 4 um deep beyond each near slice's pin
edge, where every far leg comes down to its repeater beside the near
slice's own pins; the rows in the band take their supply over M5 from
beyond it (the grid stage's drop estimate stayed at 0.784%). And since a
moved leg conflicts with the aside legs of its bundle, the fifth attempt
gives the repeaters at placement, as the third did: every signal pin of a
far slice but the clock and scan enable gets its repeater in line with the
pin (2,728), the fill bus and the scan nets included. The ECO keeps only the
second step, routing far legs over 90% of the limit again, and mends the
markers of that route before extracting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second attempt (``b125172``)
     - Fifth attempt
   * - far slice repeaters
     - 2,170
     - 2,728
   * - route stage markers, ECO markers
     - 0, 0
     - 0, 0
   * - far legs routed again in the ECO
     - none
     - 10 (290 to 424 ps at the routed stage)
   * - worst far pin slew, flow's extraction
     - 363.4 ps (far_repeater_1191/A)
     - 266.8 ps (far_repeater_2329/A)
   * - far legs drawn over 1.3 times their span
     - 55
     - 145
   * - worst slew, sign-off, SS
     - 396.0 ps (u_slice_3/rsp_data[71]), 5 pins over
     - 298.7 ps (u_slice_3/scan_en, limit 305.0 ps), none over
   * - setup, hold, sign-off
     - +12.6 ps, +8.7 ps
     - +32.4 ps, +10.1 ps
   * - static drop, sign-off, VDD and VSS
     - 1.43%, 1.28%
     - 1.43%, 1.28%
   * - top cells at finish
     - 52,534
     - 48,949

The sign-off figures of the fifth attempt come from ``signoff run --only
slack,electrical,ir,placement`` on its layout (commit ``eff714e``); every
slew item passed at all corners in both modes, and the seven slew rows left
``signoff/pending``. The placed repeaters took the place of the repair's
buffer chains on the same nets, so the top has fewer cells.

Not closed by this: the legs drawn round a strap over the near slice are
now 145, and they stay within the limit only with the ECO's second route.
The slices' pin edges put a pin under a top M7 strap wherever the two
pitches meet; a slice pin plan that leaves those columns free would remove
the cause.

Setup
-----

The -0.9 ps path into slice 3 met in the second attempt: the setup items
of sign-off's slack check all passed, and its pending row is removed.
