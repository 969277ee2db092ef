Top-level floorplan
===================

The top level of Restharrow-HAT is an L-shaped die that holds the eight
hardened attribution slices, a spine of standard cells between them and a
branch that carries the hint and configuration paths north to their pins.
The DRAM controller's scheduler fills the notch at the northeast corner, a
quarter of the bounding box. Every size below follows from the slice's LEF
view, the channel width and the edge margins, so the flow recomputes the
whole floorplan when the slice changes size. The figures are those of the
slice view of 118.368 x 154.710 um. With the estimate of 96 x 126 um in the
*Restharrow-HAT specification*, section Floorplan, the same rules give a die
of 324.1 x 668.0 um.

You build the stages with ``make top-synth``, ``make top-floorplan``,
``make top-pdn``, ``make top-scan``, ``make top-place`` and
``make top-check``. Each stage starts from the checkpoint of the one before
it in ``build/restharrow_hat/`` and writes a database and a DEF. A stage runs again only when the content of its inputs
changes. Until the slice flow has written its views, you can name stand-ins
with ``TOP_SLICE_LEF`` and ``TOP_SLICE_LIB``.

Outline
-------

The slices stand in three columns. Their pitch is the slice width plus one
channel, rounded to 0.144 um, the common grid of the M3 and M5 tracks, so
that every copy has its pins on track, mirrored or not. The south half holds
two tiers of slices, one channel and the spine under the notch. The notch is
a quarter of the bounding box, so its south edge lies at half the die
height.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value (um)
   * - edge margin
     - 8 um, rounded up to the 0.144 um grid in x
     - 8.064 (x), 8.000 (y)
   * - channel
     - 10 um, at most 12 um
     - 9.936 between columns, 10.000 between tiers
   * - column pitch
     - slice width and channel on the 0.144 um grid
     - 128.304
   * - die width
     - two margins, two column pitches and one slice
     - 391.104
   * - notch south edge
     - margin, two slices, channel and east spine
     - 391.420
   * - die height
     - twice the notch south edge
     - 782.840
   * - notch
     - northeast quarter of the bounding box
     - x 195.552 to 391.104, y 391.420 to 782.840

The core is the die polygon less 7.5 um on every edge, half a micron more than
the margins, so that the rows snapped to the site grid never cut into a slice
site.

Outline at RTL freeze
---------------------

The RTL is frozen, so the outlines below are final. They follow from the
netlists of the frozen RTL and the rules of this section, and they stand as
the goal on the die area of each level.

The slice's core holds the synthesized cells, each flop counted as its scan
twin, and the nine register files at 62% utilization. The core's aspect is
that of the planned 96 x 126 um slice, and the core is rounded to whole
sites and rows, then widened by a 1.08 um margin on every edge for the
macros' halo and the pins.

.. list-table::
   :header-rows: 1

   * - Slice quantity
     - Value
   * - cells with scan twins (synthesis)
     - 8,509.4 um2
   * - register files (9)
     - 2,481.2 um2
   * - core at 62%
     - (8,509.4 + 2,481.2) / 0.62 = 17,726.8 um2, rounded to
       116.208 x 152.550 um (17,727.5 um2)
   * - slice outline
     - 118.368 x 154.710 um, 18,312.7 um2

The top's outline follows from the slice outline by the rules in the table
above.

.. list-table::
   :header-rows: 1

   * - Top quantity
     - Value
   * - bounding box
     - 391.104 x 782.840 um, 306,171.9 um2
   * - notch (northeast corner)
     - x 195.552 to 391.104 um, y 391.420 to 782.840 um,
       195.552 x 391.420 um, 76,543.0 um2
   * - die area of the L
     - 229,628.9 um2

Slice sites
-----------

The flow finds the slices by name and places each from its column, its side
of the spine and its tier. A north slice mirrors its south partner across the
notch's south edge, so slices 1 and 2, and slices 0 and 3, form the mirrored
pairs of the specification, and the west spine is twice as tall as the east
spine. Every pin edge faces the spine. A far slice (tier 2) stands behind its
near partner and is reached over it.

.. list-table::
   :header-rows: 1

   * - Slice
     - Column
     - Side and tier
     - Orientation
     - Lower left corner (um)
   * - ``u_slice_0``
     - 0
     - north, far
     - MX
     - 8.064, 620.130
   * - ``u_slice_1``
     - 0
     - north, near
     - MX
     - 8.064, 455.420
   * - ``u_slice_2``
     - 0
     - south, near
     - R0
     - 8.064, 172.710
   * - ``u_slice_3``
     - 0
     - south, far
     - R0
     - 8.064, 8.000
   * - ``u_slice_4``
     - 1
     - south, near
     - R0
     - 136.368, 172.710
   * - ``u_slice_5``
     - 1
     - south, far
     - R0
     - 136.368, 8.000
   * - ``u_slice_6``
     - 2
     - south, near
     - R0
     - 264.672, 172.710
   * - ``u_slice_7``
     - 2
     - south, far
     - R0
     - 264.672, 8.000

The north sites of slices 4 to 7 would fall in the branch and the notch, so
those pairs stack two deep south of the spine.

Spine and branch
----------------

The spine height follows from its busiest cross-section, next to the inner
corner. West of it, the spine carries the request bus of column 0 after its
arbiter (297 wires), the records to slices 0 to 3 (about 180), their hints
(264), the fill bus (265) and the records of heads 0 to 3 (208), about 1,300
wires once requests are arbitrated per column (finding R10 of the
*Restharrow-HAT design review*). East of it, the request buses of columns 1
and 2 run side by side, so that cut holds about 1,400. The horizontal layers
M2, M4 and M6 give 64 tracks per micron. With half of them left for cell
pins and the M6 straps, 1,400 wires need about 45 um.

The east spine is set to 64 um, which puts the notch's south edge at
391.4 um. The west spine is then 128 um tall, because slices 0 and 1 mirror
slices 3 and 2, and it holds the heads' ingress, the request queues of column
0 and the crossbar. The global route of the placed design (run
``top-place`` in the run records) measured these cuts. It overflowed in
five cells of its grid, over slices 1 and 4 near their pins, and nowhere
across the spine.

.. list-table::
   :header-rows: 1

   * - Cut
     - Spine height (um)
     - Nets (M2, M4, M6)
     - Share of the tracks
   * - middle of column 0, x = 120 um
     - 128
     - 2,246 (787, 1,083, 577)
     - 27%
   * - west of the inner corner, x = 175 um
     - 128
     - 1,398 (444, 631, 366)
     - 17%
   * - east of the inner corner, x = 200 um
     - 64
     - 1,421 (491, 639, 354)
     - 35%
   * - column 2, x = 270 um
     - 64
     - 817 (320, 344, 184)
     - 20%

The cut in the middle of column 0 is the largest because the heads' ingress
and the request queues of column 0 sit there, and most of its wires are
local to them.

The branch runs north from the west spine between the north slices and the
notch. Its width is what is left between column 0 plus one channel and the
notch, 59.1 um here and 48 um with the estimated slice. The 10 um between the
north slices and the branch is a channel and holds no cells. Rows exist only
in the spine, the branch and the two repeater fields at the channel
crossings, so the rest of the channels and the ground under the slices need
no taps.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Place
   * - ``head0`` to ``head3``
     - west
     - M4, M6
     - along the west spine, y 329.4 to 453.4 um
   * - ``head4``, ``head5``
     - south
     - M5, M7
     - in the channel between columns 0 and 1
   * - ``head6``, ``head7``
     - south
     - M5, M7
     - in the channel between columns 1 and 2
   * - ``table_req_*``
     - notch south edge
     - M5
     - from the inner corner east, every third track
   * - ``clk``, ``rst_n``, ``table_rsp_*``
     - notch west edge
     - M4
     - from the inner corner north, ``clk`` first
   * - ``hint_*``, ``s_axi_*``
     - north
     - M5, M7
     - above the branch
   * - ``scan_*``
     - north
     - M5, M7
     - above slice 0

The south head pins keep 0.2 um from the slice edges, so that no pin shape
reaches past a channel.

Long wires
----------

The slices use M1 to M6 and obstruct them fully, so the top reaches a far
slice on M7 over its near partner, about 170 um from the spine to the pins.
No row lies over a slice, so a repeater that the repair put on such a wire
would be legalized into the branch or beside a channel, and the wire would
then run back along the channel to the pin. The placement therefore gives
every pin of a far slice its own repeater (BUFx4f) in the first spine row
beyond the near slice, in line with the pin, holds the repeaters there
while the other cells are placed, and keeps the leg over the near slice free
of buffers. Only the clock and scan enable pins go without one. The fill
bus of column 0, whose bits also reach the north slices, and the scan nets,
which run to the ports, have their repeaters too: left to the repair, they
were buffered up to 60 um aside from the pin's column, and those legs broke
the slew limit at sign-off (run record *top-far-legs*).

The legs from the far slices to their repeaters are kept on M5 to M7. The
global route otherwise took some of them round the near slice on M2 and M3,
up to three times as long (run ``top-scan-place``).

Channel crossings
-----------------

The nets of heads 4 to 7 (the record, valid and ready of each head, 208
nets) run from their pins on the south edge up a 10 um channel to the spine,
about 330 um with this slice. In one piece such a run misses the 320 ps slew
limit and the 330 ps input budget (finding R13 of the *Restharrow-HAT
design review*). Each net is therefore cut into two legs of about 165 um
where its channel crosses the channel between the two south tiers, at
mid-height, with one repeater there. A second repeater stands in the first
spine rows at the channel's mouth, in line with the channel, and the repair
buffers the rest of the net in the spine. Both legs in the channel are kept
as they are and on M5 to M7, so no other cell enters the channel.

Halving a run quarters its RC product. With the platform's wire values the
legs compare as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - Length (um)
     - R (kOhm)
     - C of wire (fF)
   * - pin to spine on M7, one leg
     - 330
     - 4.1
     - 49
   * - pin or spine to crossing on M7, each leg
     - 165
     - 2.1
     - 24

M7 is 12.5 ohm/um and 0.147 fF/um and M5 is 19.3 ohm/um and 0.172 fF/um.
Coupling to the neighbouring head nets adds about half as much again.

Each crossing is a 10 x 10 um square between four slices. The floorplan
gives it a field of 21 rows, 6 x 6 um and 2 um inside the square, and an
exclusive region over the field whose group takes only the 104 repeaters of
that channel's two heads. The placement of run ``top-scan-place``, routed
globally with and without the repeaters, compares as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - One leg
     - Two legs
   * - wire length per leg (um)
     - 333 to 428
     - 160 to 198
   * - worst slew at the end of a leg (ps)
     - 1,006
     - 232
   * - pins over 320 ps
     - 209
     - 0
   * - worst head input path (ps)
     - -47.9
     - +46.7
   * - worst ready output path (ps)
     - -186.8
     - +33.4

The run record ``top-south-repeaters`` gives the paths behind these
figures.

Power grid
----------

The cells of the spine and the branch get M1 and M2 rails on their rows, M5
straps of 0.12 um at a 2.16 um pitch and M6 straps of 0.288 um at a 4.32 um
pitch, as in the slice. M7 straps of 0.544 um at an 8.64 um pitch run over
the spine, the branch and each slice, where they join the slice's M6 supply
straps. An M8 and M9 mesh of 1.6 um straps covers the die, M8 at a 10.8 um
pitch and M9 at 21.6 um, and its M9 straps are the block's supply pins for
the bump array. M8 was at 21.6 um until the top's drop, with the slices'
current counted, read 2.026% (run record *top-far-legs*). The cell
grid is cut out of the slice fields after it is built, so that the channels
keep only the M8 and M9 mesh and no M5 or M6 strap of the top lies over a
slice.

There are two slice fields, the south half below the spine and the north
half west of the branch. Each field reaches the die edge on its outer sides,
because the straps next to the core edge overhang it by up to half their
width, and a piece left outside the field there would be cut off from the
grid. Every strap is cut by both fields in turn, because the straps of the
west spine run on north into the channel beside the branch. The grid
generator also runs a slice's M7 straps past the slice edge wherever an M8
strap or an M6 strap of the cell grid straddles that edge, so an M7 strap
keeps its part over a slice. Pieces narrower than the minimum width of
their layer are dropped.

Every far leg comes down to its repeater in the first spine row beside the
near slice's own pins, so the M6 and M7 straps of the cell grid and the vias
on them are kept out of a band 4 um deep beyond each near slice's pin edge.
Strap ends at that edge left end-of-line and cut spacing markers on the
legs. The rows in the band take their supply over the M5 straps from
beyond it. Those M5 straps stop 1.2 um short of each near slice's pin edge.
At the north slice they first ran to 0.18 um from it, against 1.18 um at
the south ones, and once the slice's pins were kept off the top's M7 strap
columns (see the *Slice port budgets*) the crowded M5 pins there left 30
spacing markers after the ECO.

The repeater fields at the channel crossings keep the pieces of the cell
grid, M5 to M7 included, that lie inside their crossing and at least 1 um
from its edges, and nothing of it reaches into the rest of the channels. For that grid to
reach the mesh, the M8 straps run in pairs, ground and supply 1.0 um apart
(2.6 um between centres), and the pair is centred on the channel between
the south tiers, so that both supplies cross every field. The M7 straps
are shifted on their track pitch (0.064 um) until a strap of each supply
lies in every field's box. With this slice the first strap lies on the
core's west edge (an offset of 0), and with the slice of 117.720 x 153.900 um
it lay 1.088 um inside it. Both offsets follow from the slice positions. The
power grid stage stops when no M7 offset serves, and when either supply
fails the connectivity check after the cut. Run ``top-grid-slice-growth``
tried the cut with stand-in slice views from 96 x 126 um to 122.4 x 160 um.

Note that the vias between M6 and M7 take a cut pitch of 0.34 by 0.08 um and
those between M8 and M9 one of 0.114 um, because the default via arrays there
break the kit's cut spacing.

The static drop is budgeted at 2.0% of the supply at the top and 1.0% in the
slice, 3% in all, with 2 mW assumed for each of the 72 register files. The
drop has not been analysed yet, because it needs the bump positions.

Rectilinear die
---------------

The router takes the L-shaped die as a polygon. Rows, taps, the power grid
and placement all stay inside it, and the router counts the notch as an
obstruction. A pin that touches a notch edge is therefore a short against the
notch, which no wire can mend, and one 0.05 um inside still breaks the
spacing to it. The flow places the notch pins itself, on track and 0.1 um
inside the die, the least clearance that routed clean on M4 and M5.

Scan flops
----------

After the power grid, ``make top-scan`` replaces every flop of the top by
the scan flop of the same drive and threshold, under the same instance
name, so that the chains can later be stitched by clock and kept from
ending on a synchronizer's first stage. SE goes to ``scan_en`` and SI is
tied low, one tie cell per flop, until the chains are stitched. The clock
gates already take their SE from ``scan_en``. The functional constraints
hold ``scan_en`` at 0, so the placement repairs ports under case analysis
too, which gives ``scan_en`` its buffer tree.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - SDFHx1 (L, R and SL)
     - 16,425
   * - SDFHx2 (SL)
     - 2
   * - ICGx1, unchanged
     - 218
   * - TIELOx1 on SI
     - 16,427
   * - buffers of the ``scan_en`` tree
     - 688

Placement
---------

The placement holds the far slice and south head repeaters in place while
the other cells are placed, repairs slew and setup on placement estimates,
then routes globally and repairs setup again on the global routes, since
the estimates time the long M7 wires with the platform's mean wire. Run
``top-grid-slice-growth`` gave these figures at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate
     - Global routes
   * - WNS (ps)
     - -50.0
     - 10.8
   * - TNS (ps)
     - -173
     - 0
   * - hold (ps)
     - -0.2
     - -1.1
   * - slew violations
     - 162
     - 74
   * - overflow
     -
     - 0
   * - cells, without slices and taps
     - 62,302
     -
   * - cell area (um2)
     - 9,729
     -

The worst path on placement estimates runs from the hint port register up
the branch to ``hint_valid``. On the global routes it runs from a head's
port register to its queue counters (+10.8 ps, ``g_head[1]``). Of the slew
violations on the global routes, 24 are at repeaters behind far slice
outputs, which the slice's output drive decides, and 50 at inputs of far
slices 3 and 5, most of them on the fill bus (``rsp_data``).

Checks
------

``make top-check`` holds the placed database and the settings to this
floorplan. It fails when any of these does not hold:

* The die is the L with the notch in the northeast quarter.
* Each slice has its planned orientation, is fixed and lies on its side of
  the spine.
* Every channel between neighbouring slices is wider than 0 and at most
  12 um, and every edge margin is at least 8 um.
* No cell stands in a channel, and no M5 to M7 strap runs there, outside
  the two crossings of the south head channels with the channel between
  the tiers.
* Every net of a south head port runs from its pin to exactly one cell,
  which stands in the crossing of its channel, and from there to exactly
  one cell in the spine, and the crossing holds nothing else but taps.
* The notch holds no cell, row, strap or pin.
* Every port group is on its planned edge and layers.
* Signals and clocks end on M7 and the supply grid on M9, as the top's
  limits require.
* No buffer or inverter drives nothing (run on the final database, where
  the timing repairs have run).
