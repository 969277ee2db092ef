Slice port budgets
==================

The attribution slice is hardened once and placed at eight sites of the
top, so one set of port budgets must hold at every site. Every slice input
is captured in a register behind its pin, and every output leaves from a
register, except the fan-out of ``rst`` and the scan ports. A budget
therefore splits the 740.7 ps period between the top's part, from its
register to the slice pin or from the pin to its register, and the slice's
own path between the pin and its register. The budgets stand in the
slice's constraints, by interface: ``constraints/attribution_slice/boundary.sdc``
holds those of the functional interfaces, which both modes read, and the
mode files hold the scan pins' budgets. Every delay counts from the mean
clock arrival at the slice's registers.

Pins and budgets
----------------

The pins are on the slice's north edge, on M3 and M5, grouped by interface
as the constraints group them. The maximum and minimum delays are input
delays for inputs and output delays for outputs.

.. site legs table: pins, run release-1.2 (commit 250fb42)

=============================  ===  =================================================================  ====  ===  ====  ====  ====
Port group                                                                                                   func (ps)  shift (ps)
-----------------------------------------------------------------------------------------------------------  ---------  ----------
Interface                      Dir  Ports                                                              Pins  Max  Min   Max   Min
=============================  ===  =================================================================  ====  ===  ====  ====  ====
reset from the spine pipeline  in   rst                                                                1     295  0     295   0
records from the crossbar      in   rec_valid rec_data[*]                                              43    430  0     430   0
records from the crossbar      out  rec_credit                                                         1     395  -25   395   -25
table requests                 out  req_valid req_write req_line[*] req_index[*] req_beat req_data[*]  296   445  -45   445   -45
table requests                 in   req_credit                                                         1     420  0     420   0
fill responses                 in   rsp_valid rsp_index[*] rsp_beat rsp_data[*]                        262   425  0     425   0
class-change hints             out  hint_valid hint_data[*]                                            65    460  -45   460   -45
class-change hints             in   hint_credit                                                        1     425  15    425   15
flush and counter events       in   flush_start                                                        1     460  25    460   25
flush and counter events       out  flush_done event_miss event_writeback                              3     435  -30   435   -30
scan                           in   scan_en scan_in[*]                                                 5     330  0     5500  80
scan                           out  scan_out[*]                                                        4     330  -15   5500  65
=============================  ===  =================================================================  ====  ===  ====  ====  ====

The slice's sign-off configuration (``signoff/attribution_slice.toml``)
states the same budgets, interface by interface, and its constraint check
fails on an SDC that is easier than they are. The scan pins' budgets
differ by mode. In the functional mode the top holds
its scan enable low, so its side of them has no timed path, and they keep
the 330 ps of the plan. In the shift mode the top reaches them from its own
scan ports through the chains' hold buffers against a 10 ns clock.

The top's M7 supply straps over a slice stand in columns of 0.544 um,
centred 2.0 um from the slice's west edge and every 4.32 um after that, at
every site and in both orientations. The slice's floorplan closes a strip
0.3 um wider on each side of every column to pins (settings
``top_strap_*``), so 27 strips of 1.144 um. A far slice's legs come down to
its pins on M7 over the near slice, and a pin under a column sent its leg
round the strap (run record *slice-budgets-sites*).

The timing views are written without the port drivers of the constraints,
because a driver on the clock port would be counted into every arc of the
view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setting in the constraints
     - Reason
   * - ``clk``
     - driver BUFx8_ASAP7_75t_R
     - a leaf of the top's tree; as built the slice pins are driven by
       BUFx4 and BUFx16f buffers, and the clock reference below is taken at
       the slew that they give
   * - other inputs
     - driver BUFx4_ASAP7_75t_R
     - the top's port buffer or repeater at the spine end of each leg
   * - outputs
     - load 60 fF
     - the far leg and the repeater behind it, as the first top placement
       measured them (58.3 fF from slice 5's ``hint_data`` to its repeater).
       The routed output legs carry up to 51.2 fF of wire.

How the budgets were derived
----------------------------

The plan gave every interface 330 ps, from an estimate of the far leg
before any top layout existed. At the layout of ``eff714e`` 30 of the 80
functional rows of the site tables missed that budget on its own terms,
worst by 90.5 ps (class-change hints out of ``u_slice_6``). The budgets
were then split again, one interface at a time, from what that layout
measured.

* The top's part is the worst over every site, mode and corner in the site
  tables, on the sign-off parasitics of the routed top, and taken as if
  each site's reference equalled the spine's mean arrival, since the top's
  tree now balances the slices that way (section Clock reference at each
  site). An input gains its site's offset and an output loses it.
* The slice's allowance is the largest maximum delay (and the smallest
  minimum delay) that its worst pin of the interface accepts, its budget
  plus its slack, from the slice's routed database at SS and FF. These
  allowances were read in the router's timer, whose output slacks came out
  15 to 33 ps below the sign-off timer's on this layout (its capture of an
  output budget at the early clock of the reference pin), so they err to
  the slice's side. The sessions of the site tables now run in the sign-off
  timer.
* The top gets at least 25 ps over its part: 10 ps for the tolerance of a
  site's reference around the spine's mean, and 15 ps for the gap between
  the flow's extraction and sign-off's on the worst paths, which reached
  16.3 ps in the correlation run of a south head path. Where the allowance
  leaves more, both sides share the rest evenly. The early budgets are
  split evenly between the top's bound and the slice's.
* Each budget is rounded to 5 ps, up where the top's 25 ps bind.

The slice's margin is its own sign-off, which must meet setup and hold by
at least 10 ps against these budgets.

.. list-table:: Split of the functional budgets, from the layout of ``eff714e``, in ps
   :header-rows: 1

   * - Interface
     - Dir
     - Top's part
     - Balanced
     - Slice allows
     - Max
     - Top's bound
     - Slice's bound
     - Min
   * - reset from the spine pipeline
     - in
     - 254.0 (``u_slice_0``)
     - 245.5
     - 345.4
     - 295
     - 36.6
     - -31.0
     - 0
   * - records from the crossbar
     - in
     - 390.4 (``u_slice_7``)
     - 371.4
     - 492.4
     - 430
     - 29.9
     - -32.6
     - 0
   * - records from the crossbar
     - out
     - 310.1 (``u_slice_7``)
     - 329.1
     - 463.8
     - 395
     - 11.8
     - -66.5
     - -25
   * - table requests
     - out
     - 406.9 (``u_slice_0``)
     - 415.4
     - 359.5
     - 445
     - -34.6
     - -54.0
     - -45
   * - table requests
     - in
     - 333.1 (``u_slice_3``)
     - 336.9
     - 499.7
     - 420
     - 41.8
     - -38.3
     - 0
   * - fill responses
     - in
     - 406.2 (``u_slice_0``)
     - 397.8
     - 449.7
     - 425
     - 18.2
     - -21.1
     - 0
   * - class-change hints
     - out
     - 420.5 (``u_slice_6``)
     - 431.0
     - 416.1
     - 460
     - -24.6
     - -61.9
     - -45
   * - class-change hints
     - in
     - 357.9 (``u_slice_7``)
     - 342.7
     - 506.9
     - 425
     - 64.8
     - -32.0
     - 15
   * - flush and counter events
     - in
     - 417.5 (``u_slice_7``)
     - 398.5
     - 522.9
     - 460
     - 73.6
     - -27.6
     - 25
   * - flush and counter events
     - out
     - 386.8 (``u_slice_7``)
     - 405.7
     - 445.9
     - 435
     - 1.2
     - -62.2
     - -30

Two outputs came out with a top's part larger than what the slice allowed,
the table requests by 55.9 ps and the class-change hints by 14.9 ps, so the
slice's share of them shrank and the slice was closed against it: its
output buffers and the registers behind them were sized up, and it met
445 ps and 460 ps with 30.0 ps and 32.5 ps to spare at its sign-off. The
slice's worst setup path is inside it (a register file to ``merge_delta``),
at +13.1 ps, against +16.3 ps before. In the shift mode the scan pins' top
part was 1274.2 ps in and 1324.3 ps out, against 9746.4 ps and 9694.6 ps
that the slice allowed, so both sides share the rest: 5500 ps, with minima
of 80 ps and 65 ps.

The ``rst`` input has its own budget, and its fan-out tree inside the slice
must fit in what is left.

Closing the top against the budgets
-----------------------------------

The top's layout stages time the slices by their budgets and not by their
views, so that the top closes its side of every pin against the budget
rather than against what one slice layout leaves it. At ``eff714e`` the
slice's paths were far shorter than its shares, and the top's repairs had
let its side grow past them. Placement, the clock trees and routing read
a copy of each corner's view that ``flow/budget_view.py`` makes:

* In the slow copy every output arc is the late budget's clock to output,
  the mean insertion plus the period less the setup uncertainty and the
  maximum delay, over the late derate, and every input's setup is the
  period less the uncertainty, the mean insertion and the maximum delay.
* In the fast copy every output arc is the early budget's, the mean
  insertion less the minimum delay, over the early derate, and every
  input's hold is the mean insertion and the minimum delay less the hold
  uncertainty.

The copies leave out the clock derate between a slice pin's late or early
arrival and its mean, about 5% of the pin's arrival, which makes every
check stricter by that much. The ECO, sign-off, the final reports and the
site tables read the views. The ECO does because its slew steps judge the
far legs, and in a session with the budget views one far leg's slew read
152.0 ps where the views give 263.5 ps (the cause was not found).

Clock reference at each site
----------------------------

A budget counts from the mean clock arrival at the slice's registers, so
each site needs that arrival as the top delivers it: the clock at the
slice's pin plus the slice's mean insertion delay behind the pin, at the
slew that the pin sees. The slice's view session tabulates that insertion
against the slew at the clock pin, without the clock driver of the
constraints (``attribution_slice_CORNER.insertion`` beside each view), and
the site tables measure it again on the sign-off parasitics. At SS it rises
from 225.3 ps at an ideal edge to 234.0 ps at 50 ps of slew.

At ``eff714e`` the top's tree balanced each slice by its view's latest
register (about 42 ps after the mean), and the references spread from
18.9 ps before to 19.0 ps after the spine's mean at SS. The top now
balances each slice by its mean insertion, in four steps:

1. The tree builder reads a copy of the view whose clock tree arcs carry
   the mean insertion plus 80 ps (``flow/tree_view.py``), so that every
   slice comes out early of the spine.
2. Delay buffers at each slice's pin, or at the input of a far slice's own
   clock buffer, bring it to 15 ps before the spine's mean on placement
   estimates.
3. The route stage trims each slice on the global routes in rounds, each
   slice with the delay a buffer gave it in the round before.
4. The ECO balances each slice on the open extractor that the sign-off
   runs use, in a session of that tool on the ECO's design as it stands.
   It swaps the thresholds of the slice's delay buffers and clock buffer
   one at a time while the worse of its SS and FF offsets falls, and adds
   or takes out delay buffers where a model of its chain finds that a
   buffer more or less would bring both nearer, for up to two rounds of
   routing. The router's own extraction read the far slices' clocks 3.8 to
   11.8 ps earlier than sign-off's at run r12f, and 14.1 to 20.4 ps earlier
   at run r13, by a margin that changed with each slice's route, so a
   fixed offset for each tier, which the ECO used before, could not stand
   in for sign-off's reading.

Each far slice's clock, from the tree's leaf buffer in the spine over the
near slice to the pin, is routed at twice the width and spacing. At r12f
the far slices' references read 6.3 to 17.7 ps later against the spine's at
FF than at SS, because so much of that 162 um path is wire, whose delay
does not follow the corner as a buffer's does; with the wider wire the gap
was 0.6 to 13.7 ps at r13 (run record *slice-budgets-sites*).

The global routes were no guide for the far slices, whose clocks reach
them through the repeater fields: their readings moved by up to 40 ps from
one global route to the next and to the extraction (run record
*slice-budgets-sites*). A far slice's clock also lags more at FF than at
SS, because more of its path is wire.

.. site legs table: clocks, run release-1.2 (commit 250fb42)

=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
Slice      Site                Pin SS  Slew SS  Reference SS  To top SS  Pin FF  Slew FF  Reference FF  To top FF
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
u_slice_0  0, north, far, MX   264.0   63.3     498.4         -5.9       176.6   57.6     326.9         +3.3
u_slice_1  0, north, near, MX  274.5   40.7     506.0         +1.7       176.3   22.0     323.4         -0.1
u_slice_2  0, south, near, R0  275.6   47.7     508.2         +3.9       170.8   24.6     318.2         -5.4
u_slice_3  0, south, far, R0   259.6   57.5     493.3         -10.9      185.0   52.8     334.9         +11.3
u_slice_4  1, south, near, R0  276.3   41.3     507.9         +3.6       176.9   22.4     324.1         +0.5
u_slice_5  1, south, far, R0   266.8   55.9     500.4         -3.8       179.6   49.5     329.2         +5.7
u_slice_6  2, south, near, R0  274.6   42.0     506.3         +2.1       170.9   23.1     318.2         -5.4
u_slice_7  2, south, far, R0   268.6   50.2     501.5         -2.8       178.1   43.7     327.3         +3.7
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========

Site gives the column, the side of the spine, the tier and the orientation.
Pin is the clock arrival at the slice's clock pin, midway between early and
late, Slew is the slew there, and Reference is the mean arrival at the
slice's registers. To top is the reference less the mean clock arrival at
the spine's own registers, which must lie within 10 ps at SS and FF. The
script of the tables fails when it does not.

Legs and margins at each site
-----------------------------

The legs are taken from the top's routed database with its sign-off
parasitics, in one timer session for each mode and corner, with the slice
instances timed by their views. For every slice pin the session gives its
net's wire delay and slew, and the top's part of the path through it. For an
input the top's part is the arrival at the pin less the site's reference. For
an output it is the time from the pin to the spine register, plus the setup of
that register, less the time by which the capture clock follows the reference,
less the reconvergence credit. The late margin is the maximum delay of the
budget less the top's part, the worse of SS and FF. The early margin is the
arrival at an input less the reference and less the minimum input delay, and
for an output the minimum output delay's negative less the time after the
reference that the spine register needs the data held, the worse of SS and
FF. R is the resistance from the driver to the pin, or from an output pin to
its farthest load, and C the net's whole capacitance, both from the extracted
parasitics. Each row gives the worst pin of its interface, direction, slice
and mode.

.. site legs table: legs, run release-1.2 (commit 250fb42)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.36      23.8    32.6       106.4      135.2     159.8      41.8        func
reset from the spine pipeline  in   u_slice_1  1     0.20      0.4     0.2        28.8       130.0     165.0      24.2        func
reset from the spine pipeline  in   u_slice_2  1     0.14      0.5     0.2        36.0       173.7     121.3      45.2        func
reset from the spine pipeline  in   u_slice_3  1     2.58      24.5    41.9       139.8      250.7     44.3       79.3        func
reset from the spine pipeline  in   u_slice_4  1     0.17      0.4     0.2        25.2       133.9     161.1      21.1        func
reset from the spine pipeline  in   u_slice_5  1     2.28      31.6    49.1       155.5      235.3     59.7       83.3        func
reset from the spine pipeline  in   u_slice_6  1     0.18      0.6     0.2        16.8       221.4     73.6       65.3        func
reset from the spine pipeline  in   u_slice_7  1     2.33      22.3    34.1       106.3      180.0     115.0      60.1        func
reset from the spine pipeline  in   u_slice_0  1     2.36      23.8    32.6       106.4      135.2     159.8      41.8        shift
reset from the spine pipeline  in   u_slice_1  1     0.20      0.4     0.2        28.8       130.0     165.0      24.2        shift
reset from the spine pipeline  in   u_slice_2  1     0.14      0.5     0.2        36.0       173.7     121.3      45.2        shift
reset from the spine pipeline  in   u_slice_3  1     2.58      24.5    41.9       139.8      250.7     44.3       79.3        shift
reset from the spine pipeline  in   u_slice_4  1     0.17      0.4     0.2        25.2       133.9     161.1      21.1        shift
reset from the spine pipeline  in   u_slice_5  1     2.28      31.6    49.1       155.5      235.3     59.7       83.3        shift
reset from the spine pipeline  in   u_slice_6  1     0.18      0.6     0.2        16.8       221.4     73.6       65.3        shift
reset from the spine pipeline  in   u_slice_7  1     2.33      22.3    34.1       106.3      180.0     115.0      60.1        shift
records from the crossbar      in   u_slice_0  43    2.50      34.0    66.8       238.9      309.7     120.3      65.8        func
records from the crossbar      in   u_slice_1  43    1.64      12.3    14.4       98.7       233.6     196.4      36.9        func
records from the crossbar      in   u_slice_2  43    1.81      13.9    13.2       97.2       268.5     161.5      32.5        func
records from the crossbar      in   u_slice_3  43    2.47      33.8    61.9       195.1      331.0     99.0       65.1        func
records from the crossbar      in   u_slice_4  43    0.93      7.4     4.7        87.0       221.5     208.5      32.6        func
records from the crossbar      in   u_slice_5  43    2.52      33.6    64.3       230.1      392.1     37.9       91.3        func
records from the crossbar      in   u_slice_6  43    2.75      20.8    21.6       111.2      340.8     89.2       80.9        func
records from the crossbar      in   u_slice_7  43    2.78      45.8    81.7       254.0      338.5     91.5       59.0        func
records from the crossbar      in   u_slice_0  43    2.50      34.0    66.8       238.9      309.7     120.3      65.8        shift
records from the crossbar      in   u_slice_1  43    1.64      12.3    14.4       98.7       233.6     196.4      36.9        shift
records from the crossbar      in   u_slice_2  43    1.81      13.9    13.2       97.2       268.5     161.5      32.5        shift
records from the crossbar      in   u_slice_3  43    2.47      33.8    61.9       195.1      331.0     99.0       65.1        shift
records from the crossbar      in   u_slice_4  43    0.93      7.4     4.7        87.0       221.5     208.5      32.6        shift
records from the crossbar      in   u_slice_5  43    2.52      33.6    64.3       230.1      392.1     37.9       91.3        shift
records from the crossbar      in   u_slice_6  43    2.75      20.8    21.6       111.2      340.8     89.2       80.9        shift
records from the crossbar      in   u_slice_7  43    2.78      45.8    81.7       254.0      338.5     91.5       59.0        shift
records from the crossbar      out  u_slice_0  1     2.22      20.5    32.3       63.4       222.1     172.9      102.9       func
records from the crossbar      out  u_slice_1  1     1.94      13.0    12.8       43.9       234.8     160.2      96.0        func
records from the crossbar      out  u_slice_2  1     2.40      18.5    22.0       59.7       224.7     170.3      92.1        func
records from the crossbar      out  u_slice_3  1     2.39      24.8    42.4       75.9       225.5     169.5      125.8       func
records from the crossbar      out  u_slice_4  1     1.01      10.0    5.6        36.0       249.9     145.1      98.4        func
records from the crossbar      out  u_slice_5  1     2.32      23.6    39.4       72.2       241.5     153.5      114.7       func
records from the crossbar      out  u_slice_6  1     3.97      22.2    40.2       67.6       164.6     230.4      69.4        func
records from the crossbar      out  u_slice_7  1     2.31      23.8    40.3       73.1       252.8     142.2      130.5       func
records from the crossbar      out  u_slice_0  1     2.22      20.5    32.3       63.4       222.1     172.9      102.9       shift
records from the crossbar      out  u_slice_1  1     1.94      13.0    12.8       43.9       234.8     160.2      96.0        shift
records from the crossbar      out  u_slice_2  1     2.40      18.5    22.0       59.7       224.7     170.3      92.1        shift
records from the crossbar      out  u_slice_3  1     2.39      24.8    42.4       75.9       225.5     169.5      125.8       shift
records from the crossbar      out  u_slice_4  1     1.01      10.0    5.6        36.0       249.9     145.1      98.4        shift
records from the crossbar      out  u_slice_5  1     2.32      23.6    39.4       72.2       241.5     153.5      114.7       shift
records from the crossbar      out  u_slice_6  1     3.97      22.2    40.2       67.6       164.6     230.4      69.4        shift
records from the crossbar      out  u_slice_7  1     2.31      23.8    40.3       73.1       252.8     142.2      130.5       shift
table requests                 out  u_slice_0  296   3.89      47.5    88.9       136.9      380.9     64.1       99.0        func
table requests                 out  u_slice_1  296   5.26      27.0    54.5       84.1       295.9     149.1      36.2        func
table requests                 out  u_slice_2  296   1.61      7.9     6.4        31.6       264.8     180.2      40.6        func
table requests                 out  u_slice_3  296   3.96      47.5    89.0       138.4      287.9     157.1      68.8        func
table requests                 out  u_slice_4  296   1.25      6.8     4.5        28.8       240.7     204.3      55.4        func
table requests                 out  u_slice_5  296   3.99      49.8    91.2       143.4      295.2     149.8      69.7        func
table requests                 out  u_slice_6  296   3.18      34.1    63.3       114.8      297.5     147.5      44.5        func
table requests                 out  u_slice_7  296   3.47      46.7    89.4       141.0      344.2     100.8      65.3        func
table requests                 out  u_slice_0  296   3.89      47.5    88.9       136.9      380.9     64.1       99.0        shift
table requests                 out  u_slice_1  296   5.26      27.0    54.5       84.1       295.9     149.1      36.2        shift
table requests                 out  u_slice_2  296   1.61      7.9     6.4        31.6       264.8     180.2      40.6        shift
table requests                 out  u_slice_3  296   3.96      47.5    89.0       138.4      287.9     157.1      68.8        shift
table requests                 out  u_slice_4  296   1.25      6.8     4.5        28.8       240.7     204.3      55.4        shift
table requests                 out  u_slice_5  296   3.99      49.8    91.2       143.4      295.2     149.8      69.7        shift
table requests                 out  u_slice_6  296   3.18      34.1    63.3       114.8      297.6     147.4      44.5        shift
table requests                 out  u_slice_7  296   3.47      46.7    89.4       141.0      344.2     100.8      65.3        shift
table requests                 in   u_slice_0  1     2.32      44.5    74.5       228.4      276.4     143.6      112.1       func
table requests                 in   u_slice_1  1     0.83      7.0     5.2        102.5      182.9     237.1      44.8        func
table requests                 in   u_slice_2  1     0.36      1.5     0.6        51.2       186.6     233.4      50.4        func
table requests                 in   u_slice_3  1     2.24      30.9    50.9       165.7      282.8     137.2      93.6        func
table requests                 in   u_slice_4  1     0.46      2.7     1.1        59.9       167.8     252.2      38.0        func
table requests                 in   u_slice_5  1     2.29      22.8    36.9       121.4      308.6     111.4      108.8       func
table requests                 in   u_slice_6  1     0.50      2.8     1.3        61.8       191.0     229.0      46.7        func
table requests                 in   u_slice_7  1     2.24      19.4    29.2       123.0      227.2     192.8      68.8        func
table requests                 in   u_slice_0  1     2.32      44.5    74.5       228.4      276.4     143.6      112.1       shift
table requests                 in   u_slice_1  1     0.83      7.0     5.2        102.5      182.9     237.1      44.8        shift
table requests                 in   u_slice_2  1     0.36      1.5     0.6        51.2       186.6     233.4      50.4        shift
table requests                 in   u_slice_3  1     2.24      30.9    50.9       165.7      282.8     137.2      93.6        shift
table requests                 in   u_slice_4  1     0.46      2.7     1.1        59.9       167.8     252.2      38.0        shift
table requests                 in   u_slice_5  1     2.29      22.8    36.9       121.4      308.6     111.4      108.8       shift
table requests                 in   u_slice_6  1     0.50      2.8     1.3        61.8       191.0     229.0      46.7        shift
table requests                 in   u_slice_7  1     2.24      19.4    29.2       123.0      227.2     192.8      68.8        shift
fill responses                 in   u_slice_0  262   3.77      43.6    78.9       256.9      353.8     71.2       71.9        func
fill responses                 in   u_slice_1  262   3.04      30.2    27.5       146.6      247.4     177.6      30.0        func
fill responses                 in   u_slice_2  262   2.54      30.2    19.9       143.4      285.7     139.3      29.1        func
fill responses                 in   u_slice_3  262   3.09      46.2    84.5       282.0      349.3     75.7       67.3        func
fill responses                 in   u_slice_4  262   0.76      7.0     4.5        67.0       252.6     172.4      16.8        func
fill responses                 in   u_slice_5  262   4.13      48.0    85.8       259.0      398.1     26.9       59.6        func
fill responses                 in   u_slice_6  262   3.13      19.7    27.1       145.9      305.7     119.3      39.1        func
fill responses                 in   u_slice_7  262   3.92      45.2    77.4       242.7      329.5     95.5       69.8        func
fill responses                 in   u_slice_0  262   3.77      43.6    78.9       256.9      353.8     71.2       71.9        shift
fill responses                 in   u_slice_1  262   3.04      30.2    27.5       146.6      247.4     177.6      30.0        shift
fill responses                 in   u_slice_2  262   2.54      30.2    19.9       143.4      285.7     139.3      29.1        shift
fill responses                 in   u_slice_3  262   3.09      46.2    84.5       282.0      349.3     75.7       67.3        shift
fill responses                 in   u_slice_4  262   0.76      7.0     4.5        67.0       252.6     172.4      16.8        shift
fill responses                 in   u_slice_5  262   4.13      48.0    85.8       259.0      398.1     26.9       59.6        shift
fill responses                 in   u_slice_6  262   3.13      19.7    27.1       145.9      305.7     119.3      39.1        shift
fill responses                 in   u_slice_7  262   3.92      45.2    77.4       242.7      329.5     95.5       69.8        shift
class-change hints             out  u_slice_0  65    4.05      47.8    89.6       123.8      348.7     111.3      126.8       func
class-change hints             out  u_slice_1  65    6.59      29.3    80.5       87.4       280.8     179.2      44.7        func
class-change hints             out  u_slice_2  65    5.57      36.0    64.4       94.6       318.9     141.1      51.9        func
class-change hints             out  u_slice_3  65    4.00      47.0    96.5       140.2      329.7     130.3      113.5       func
class-change hints             out  u_slice_4  65    3.21      17.9    30.1       69.7       278.0     182.0      33.2        func
class-change hints             out  u_slice_5  65    3.59      46.3    93.0       144.1      358.7     101.3      97.9        func
class-change hints             out  u_slice_6  65    6.73      42.3    99.8       125.3      332.4     127.6      42.0        func
class-change hints             out  u_slice_7  65    3.24      45.1    84.8       126.3      364.0     96.0       140.6       func
class-change hints             out  u_slice_0  65    4.05      47.8    89.6       123.8      348.7     111.3      126.8       shift
class-change hints             out  u_slice_1  65    6.59      29.3    80.5       87.4       280.8     179.2      44.7        shift
class-change hints             out  u_slice_2  65    5.57      36.0    64.4       94.6       318.9     141.1      51.9        shift
class-change hints             out  u_slice_3  65    4.00      47.0    96.5       140.2      329.7     130.3      113.5       shift
class-change hints             out  u_slice_4  65    3.21      17.9    30.1       69.7       278.0     182.0      33.2        shift
class-change hints             out  u_slice_5  65    3.59      46.3    93.0       144.1      358.7     101.3      97.9        shift
class-change hints             out  u_slice_6  65    6.73      42.3    99.8       125.3      332.4     127.6      42.0        shift
class-change hints             out  u_slice_7  65    3.24      45.1    84.8       126.3      364.0     96.0       140.6       shift
class-change hints             in   u_slice_0  1     2.30      22.6    37.8       120.2      230.6     194.4      60.7        func
class-change hints             in   u_slice_1  1     1.12      9.0     6.6        61.5       273.3     151.7      63.5        func
class-change hints             in   u_slice_2  1     1.39      17.2    15.3       84.9       297.3     127.7      82.6        func
class-change hints             in   u_slice_3  1     2.53      24.7    41.3       131.4      277.7     147.3      74.0        func
class-change hints             in   u_slice_4  1     0.97      10.5    6.9        94.4       279.8     145.2      61.9        func
class-change hints             in   u_slice_5  1     3.02      32.3    55.5       172.9      381.8     43.2       127.6       func
class-change hints             in   u_slice_6  1     1.47      14.0    12.3       91.0       294.0     131.0      72.9        func
class-change hints             in   u_slice_7  1     2.78      28.8    44.9       138.8      287.4     137.6      87.9        func
class-change hints             in   u_slice_0  1     2.30      22.6    37.8       120.2      230.6     194.4      60.7        shift
class-change hints             in   u_slice_1  1     1.12      9.0     6.6        61.5       273.3     151.7      63.5        shift
class-change hints             in   u_slice_2  1     1.39      17.2    15.3       84.9       297.3     127.7      82.6        shift
class-change hints             in   u_slice_3  1     2.53      24.7    41.3       131.4      277.7     147.3      74.0        shift
class-change hints             in   u_slice_4  1     0.97      10.5    6.9        94.4       279.8     145.2      61.9        shift
class-change hints             in   u_slice_5  1     3.02      32.3    55.5       172.9      381.8     43.2       127.6       shift
class-change hints             in   u_slice_6  1     1.47      14.0    12.3       91.0       294.0     131.0      72.9        shift
class-change hints             in   u_slice_7  1     2.78      28.8    44.9       138.8      287.4     137.6      87.9        shift
flush and counter events       in   u_slice_0  1     2.44      24.6    41.2       130.7      312.4     147.6      104.2       func
flush and counter events       in   u_slice_1  1     0.98      10.4    7.9        36.8       239.3     220.7      61.1        func
flush and counter events       in   u_slice_2  1     0.74      16.0    8.2        47.5       198.4     261.6      43.2        func
flush and counter events       in   u_slice_3  1     2.89      36.3    66.9       211.9      316.7     143.3      99.8        func
flush and counter events       in   u_slice_4  1     0.45      16.3    5.8        58.2       190.8     269.2      27.0        func
flush and counter events       in   u_slice_5  1     2.27      24.2    33.6       113.0      304.5     155.5      80.6        func
flush and counter events       in   u_slice_6  1     2.05      18.7    27.2       126.5      280.5     179.5      82.2        func
flush and counter events       in   u_slice_7  1     2.28      21.8    32.0       100.8      344.7     115.3      114.8       func
flush and counter events       in   u_slice_0  1     2.44      24.6    41.2       130.7      312.4     147.6      104.2       shift
flush and counter events       in   u_slice_1  1     0.98      10.4    7.9        36.8       239.3     220.7      61.1        shift
flush and counter events       in   u_slice_2  1     0.74      16.0    8.2        47.5       198.4     261.6      43.2        shift
flush and counter events       in   u_slice_3  1     2.89      36.3    66.9       211.9      316.7     143.3      99.8        shift
flush and counter events       in   u_slice_4  1     0.45      16.3    5.8        58.2       190.8     269.2      27.0        shift
flush and counter events       in   u_slice_5  1     2.27      24.2    33.6       113.0      304.5     155.5      80.6        shift
flush and counter events       in   u_slice_6  1     2.05      18.7    27.2       126.5      280.5     179.5      82.2        shift
flush and counter events       in   u_slice_7  1     2.28      21.8    32.0       100.8      344.7     115.3      114.8       shift
flush and counter events       out  u_slice_0  3     2.31      31.8    55.0       100.0      288.0     147.0      100.6       func
flush and counter events       out  u_slice_1  3     1.61      14.5    11.7       51.7       226.7     208.3      53.7        func
flush and counter events       out  u_slice_2  3     3.22      18.9    28.4       65.2       139.6     295.4      46.2        func
flush and counter events       out  u_slice_3  3     2.42      45.8    87.1       140.8      298.9     136.1      144.7       func
flush and counter events       out  u_slice_4  3     1.42      8.5     5.7        33.2       158.3     276.7      55.0        func
flush and counter events       out  u_slice_5  3     2.71      46.0    88.1       139.8      291.6     143.4      93.8        func
flush and counter events       out  u_slice_6  3     3.47      32.3    52.5       102.7      208.6     226.4      94.2        func
flush and counter events       out  u_slice_7  3     2.84      41.5    79.5       126.8      327.0     108.0      153.6       func
flush and counter events       out  u_slice_0  3     2.31      31.8    55.0       100.0      288.0     147.0      100.6       shift
flush and counter events       out  u_slice_1  3     1.61      14.5    11.7       51.7       226.7     208.3      53.7        shift
flush and counter events       out  u_slice_2  3     3.22      18.9    28.4       65.2       139.6     295.4      46.2        shift
flush and counter events       out  u_slice_3  3     2.42      45.8    87.1       140.8      298.9     136.1      144.7       shift
flush and counter events       out  u_slice_4  3     1.42      8.5     5.7        33.2       158.3     276.7      55.0        shift
flush and counter events       out  u_slice_5  3     2.71      46.0    88.1       139.8      291.6     143.4      93.8        shift
flush and counter events       out  u_slice_6  3     3.47      32.3    52.5       102.7      208.6     226.4      94.2        shift
flush and counter events       out  u_slice_7  3     2.84      41.5    79.5       126.8      327.0     108.0      153.6       shift
scan                           in   u_slice_0  5     3.12      32.1    55.6       174.5      969.5     4530.5     162.7       shift
scan                           in   u_slice_1  5     2.19      11.7    12.2       106.6      882.1     4617.9     113.2       shift
scan                           in   u_slice_2  5     2.26      16.6    13.2       105.9      1040.9    4459.1     177.2       shift
scan                           in   u_slice_3  5     2.82      31.2    47.0       147.0      1128.5    4371.5     233.6       shift
scan                           in   u_slice_4  5     1.98      15.1    17.0       102.2      873.4     4626.6     98.5        shift
scan                           in   u_slice_5  5     2.81      40.0    68.2       208.9      1082.6    4417.4     225.3       shift
scan                           in   u_slice_6  5     2.76      14.2    21.6       107.2      982.3     4517.7     183.0       shift
scan                           in   u_slice_7  5     3.06      31.6    53.4       165.4      1192.8    4307.2     263.0       shift
scan                           out  u_slice_0  4     3.13      43.2    87.9       133.2      1057.1    4442.9     214.5       shift
scan                           out  u_slice_1  4     1.57      9.5     9.3        38.0       864.6     4635.4     137.3       shift
scan                           out  u_slice_2  4     3.24      14.8    18.6       51.9       971.3     4528.7     188.1       shift
scan                           out  u_slice_3  4     2.59      34.4    62.0       112.4      1135.5    4364.5     265.8       shift
scan                           out  u_slice_4  4     3.05      16.4    21.0       56.1       899.8     4600.2     152.8       shift
scan                           out  u_slice_5  4     3.00      40.9    80.8       123.7      1118.4    4381.6     206.4       shift
scan                           out  u_slice_6  4     2.26      12.8    14.5       49.9       1050.2    4449.8     211.3       shift
scan                           out  u_slice_7  4     2.44      34.4    61.4       109.7      1272.6    4227.4     308.8       shift
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====

``scan_en`` is held by case analysis in both modes and has no timed path,
so it counts in the R and C of its row and the other columns come from
``scan_in``. Bits 60 and 61 of the four fill entries (``rsp_data[60]``,
``[61]``, ``[124]``, ``[125]``, ``[188]``, ``[189]``, ``[252]`` and
``[253]``) have no arc in the slice's view, because synthesis leaves those
inputs unloaded, and they count in R and C only.

The budgets table gives both sides of every budget in each mode: the top's
worst part and where it occurs, what the slice accepts at its worst pin
(its sign-off netlist and parasitics, in the sign-off timer), and the margin
that each side keeps.

.. site legs table: budgets, run release-1.2 (commit 250fb42)

=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
Budget                                     Late (ps)                                                      Early (ps)
-----------------------------------------  -------------------------------------------------------------  -----------------------------------------------------------
Interface                      Dir  Mode   Max   Top      At            Slice   Top margin  Slice margin  Min  Top      At            Slice  Top margin  Slice margin
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
reset from the spine pipeline  in   func   295   250.7    u_slice_3 SS  337.4   44.3        42.4          0    21.1     u_slice_4 FF  -35.6  21.1        35.6
reset from the spine pipeline  in   shift  295   250.7    u_slice_3 SS  9596.7  44.3        9301.7        0    21.1     u_slice_4 FF  -35.6  21.1        35.6
records from the crossbar      in   func   430   392.1    u_slice_5 SS  498.6   37.9        68.6          0    32.5     u_slice_2 FF  -28.7  32.5        28.7
records from the crossbar      in   shift  430   392.1    u_slice_5 SS  9757.9  37.9        9327.9        0    32.5     u_slice_2 FF  -28.7  32.5        28.7
records from the crossbar      out  func   395   252.8    u_slice_7 SS  511.4   142.2       116.4         -25  44.4     u_slice_6 FF  -83.9  69.4        58.9
records from the crossbar      out  shift  395   252.8    u_slice_7 SS  9770.7  142.2       9375.7        -25  44.4     u_slice_6 FF  -83.9  69.4        58.9
table requests                 out  func   445   380.9    u_slice_0 SS  475.0   64.1        30.0          -45  -8.8     u_slice_1 SS  -87.8  36.2        42.8
table requests                 out  shift  445   380.9    u_slice_0 SS  9734.3  64.1        9289.3        -45  -8.8     u_slice_1 SS  -87.8  36.2        42.8
table requests                 in   func   420   308.6    u_slice_5 SS  518.5   111.4       98.5          0    38.0     u_slice_4 FF  -28.2  38.0        28.2
table requests                 in   shift  420   308.6    u_slice_5 SS  9777.8  111.4       9357.8        0    38.0     u_slice_4 FF  -28.2  38.0        28.2
fill responses                 in   func   425   398.1    u_slice_5 SS  494.6   26.9        69.6          0    16.8     u_slice_4 FF  -22.9  16.8        22.9
fill responses                 in   shift  425   398.1    u_slice_5 SS  9753.9  26.9        9328.9        0    16.8     u_slice_4 FF  -22.9  16.8        22.9
class-change hints             out  func   460   364.0    u_slice_7 SS  492.5   96.0        32.5          -45  -11.8    u_slice_4 SS  -79.6  33.2        34.6
class-change hints             out  shift  460   364.0    u_slice_7 SS  9751.8  96.0        9291.8        -45  -11.8    u_slice_4 SS  -79.6  33.2        34.6
class-change hints             in   func   425   381.8    u_slice_5 SS  555.6   43.2        130.6         15   75.7     u_slice_0 FF  -11.3  60.7        26.3
class-change hints             in   shift  425   381.8    u_slice_5 SS  9815.0  43.2        9390.0        15   75.7     u_slice_0 FF  -11.3  60.7        26.3
flush and counter events       in   func   460   344.7    u_slice_7 SS  582.4   115.3       122.4         25   52.0     u_slice_4 FF  0.6    27.0        24.4
flush and counter events       in   shift  460   344.7    u_slice_7 SS  9841.7  115.3       9381.7        25   52.0     u_slice_4 FF  0.6    27.0        24.4
flush and counter events       out  func   435   327.0    u_slice_7 SS  506.1   108.0       71.1          -30  16.2     u_slice_2 FF  -87.1  46.2        57.1
flush and counter events       out  shift  435   327.0    u_slice_7 SS  9765.4  108.0       9330.4        -30  16.2     u_slice_2 FF  -87.1  46.2        57.1
scan                           in   func   330   no path                490.2   no path     160.2         0    no path                -26.7  no path     26.7
scan                           in   shift  5500  1192.8   u_slice_7 SS  9749.5  4307.2      4249.5        80   178.5    u_slice_4 FF  -26.7  98.5        106.7
scan                           out  func   330   no path                444.6   no path     114.6         -15  no path                -79.1  no path     64.1
scan                           out  shift  5500  1272.6   u_slice_7 SS  9703.9  4227.4      4203.9        65   202.3    u_slice_1 FF  -79.1  137.3       144.1
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============

What the margins show
---------------------

On the layout of release 1.2 (commit ``250fb42``, run record
*release-1.2*) every row of the legs and budgets tables holds, late and
early, in both modes at SS and FF, at every site. The worst margins on
the top's side are 26.9 ps late (fill responses into ``u_slice_5`` at SS)
and 16.2 ps early (flush and counter events out of ``u_slice_2`` at FF);
on the slice's side they are 30.0 ps late (table requests out) and 22.9 ps
early (fill responses in). The scan pins keep over 4 ns in the shift mode.

One site misses the 10 ps of the clock references: ``u_slice_3``, at
-10.9 ps at SS and +11.3 ps at FF, so ``make site-legs`` fails on that
layout. Its reference reads 22.2 ps later against the spine's at FF than
at SS; the other far slices read 6.5 to 9.5 ps, the near ones 1.8 to 9.3
ps earlier. Delay buffers and thresholds move both corners in about the
ratio of cell delays, so no setting of its chain brings both within 10 ps.
Three attempts were made, each on its own cause (run record
*slice-budgets-sites*):

1. Balance on the router's extraction with a fixed offset for each tier
   (run r12f): ``u_slice_3`` +10.7 ps and ``u_slice_5`` +10.2 ps at FF.
2. The far slices' clock legs at twice the width and spacing (r13): the
   FF-to-SS gap of ``u_slice_5`` fell from 17.7 to 1.1 ps, and of
   ``u_slice_0`` from 8.0 to 0.6 ps, but that of ``u_slice_3`` stayed at
   13.7 ps, and the ECO's offsets no longer matched sign-off.
3. Balance on the open extractor that sign-off runs (r13c, r13d): the
   ECO's reading and the site table agree within 2.2 ps, and every slice but
   ``u_slice_3`` lies within 6 ps; ``u_slice_3`` read +10.6 ps at FF (r13c)
   and -10.9 ps and +11.3 ps (r13d).

Why ``u_slice_3``'s gap is the largest was not found. Its leg from the
spine and its pin net are drawn like the other far slices' (about 158 um
on M7 and 62 um on M6 at r13), and its leaf hangs from the same buffer of
the tree's first level as ``u_slice_0``'s. The budgets at its pins do not
depend on the reference alone: every leg and budget row holds with the
reference as measured.

Regenerating the tables
-----------------------

The tables above are generated. After a new layout you make them again
with ``make site-legs``, which reads the final databases of both levels
and the parasitics that their sign-off runs extracted. It runs
``flow/site_legs.tcl`` in the router for the slice and the top, and
``flow/site_ports.tcl`` in the timer of the sign-off runs for the slice's
pins, once for each mode (``func``, ``shift``) and corner (``SS``, ``FF``),
and each session writes its table and its log to ``build/site_legs``.

.. list-table::
   :header-rows: 1

   * - ``SITE_LEGS_LEVEL``
     - Table
     - Contents
   * - ``slice``
     - ``slice_MODE_CORNER.tsv``
     - the slice's mean register clock arrival against the slew at its
       clock pin
   * - ports (``flow/site_ports.tcl``)
     - ``ports_MODE_CORNER.tsv``
     - the slice's own slack at every port, late and early, against the
       budgets of its constraints, on its sign-off netlist and parasitics,
       with a digest of the constraint files that it read
   * - ``top``
     - ``top_MODE_CORNER.tsv``
     - the clock at each slice pin and the top's leg of every slice pin

The sessions share no files, so ``make -j`` runs them side by side, on the
CPUs of ``SITE_LEGS_CPUS`` (12 to 14 unless you set it). A session stops
when its parasitics are older than its database, because they then belong
to an earlier layout, and you run the sign-off of the new layout first.
Then ``flow/site_legs.py`` reads the sessions' tables and writes the tables
of this document to ``build/site_legs/tables.rst``, with the short commit
as the run in their captions (``SITE_LEGS_RUN``).

You can also run the script on tables that were kept from an earlier
layout. Its options are:

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--spef``
     - the top's SS parasitics, for the R and C of every leg
   * - ``--constraints``
     - the folder of ``boundary.sdc``, ``func.sdc`` and ``shift.sdc``
       (``constraints/attribution_slice`` unless you name another)
   * - ``--ports``
     - the folder of the ``ports`` sessions, for the budgets table
   * - ``--run``
     - the run that made the layouts, for the captions
   * - ``--flat``
     - a flat timing run of the same layouts, for the column Flat
   * - ``--balanced``
     - judges every site as if the slice's reference equalled the spine's
       mean clock arrival, to derive budgets for a tree that balances the
       slices by their mean insertion

The script reads each mode's budgets as the timer does, from the mode's
file and the boundary file that it sources, so a group may have different
delays in each mode. It fails on a delay command that it cannot parse.
Every pin is judged in each mode in which the top times it, and the legs
table has one row for each interface, direction, mode and slice. The
budgets table has one row for each interface, direction and mode, with
both sides of the budget. The top's side is its worst part at any site and
corner, and for the minimum delay the largest one that it accepts. The
slice's side is the largest maximum delay and the smallest minimum delay
that the slice accepts at its worst port, which are the budget plus its late
slack and less its early slack in the ports sessions. The script fails when
a ports session read other constraint files than the ones that it reads. A group that
the top does not time in a mode, such as the scan pins in ``func``, reads
"no path" on the top's side. The tables' captions name the run, and a run with
``--balanced`` says "references balanced" there.

The script ends with exit code 1 when a row of the legs or the budgets
table is below zero margin, or a site's reference is more than 10 ps
(``--reference-tolerance``) from the spine's mean arrival, and lists every
such row. It ends with 2 when
an input is missing or cannot be read, when a pin is timed in a mode at
one corner but not at the other, or when the ``ports`` sessions and the
top list different ports.

Not measured
------------

The sign-off extraction uses one set of RC rules for both corners, so the
SS and FF sessions read the same parasitics. The slice's insertion is taken
with an ideal driver at its clock pin, so the load that the slice's own
clock wire puts on the top's driver counts only through the pin capacitance
of the slice's view. On the layout of ``fa5a46f`` the flat mean over the
slice's registers agreed with the reference within 3.3 ps (run record
*flat-timing*); the tables above were made without a flat timing run of
the same layout, so they have no column Flat. The slice's own side is
measured per pin, but only as the slack of its worst path from or to each
pin, not as a delay. The wire delay of ``scan_en`` is not measured, since
it has no timed path, and its slew only by the sign-off. The top's budget
views leave out the clock derate between a slice pin's late or early
arrival and its mean, which the tables count.
