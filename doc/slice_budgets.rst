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

.. site legs table: pins, run slice-budgets-sites, r12f (development build of 6bcfd2a)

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

.. site legs table: clocks, run slice-budgets-sites, r12f (development build of 6bcfd2a)

=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
Slice      Site                Pin SS  Slew SS  Reference SS  To top SS  Pin FF  Slew FF  Reference FF  To top FF
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
u_slice_0  0, north, far, MX   266.5   80.7     502.6         -2.4       178.2   75.5     329.4         +5.6
u_slice_1  0, north, near, MX  274.3   40.7     505.8         +0.8       176.1   22.0     323.3         -0.6
u_slice_2  0, south, near, R0  278.7   41.4     510.3         +5.4       178.3   22.7     325.6         +1.7
u_slice_3  0, south, far, R0   270.3   53.5     503.6         -1.3       185.1   47.2     334.6         +10.7
u_slice_4  1, south, near, R0  278.7   41.2     510.2         +5.3       178.7   22.4     325.9         +2.0
u_slice_5  1, south, far, R0   264.5   50.5     497.5         -7.5       184.8   45.6     334.1         +10.2
u_slice_6  2, south, near, R0  275.5   59.0     509.4         +4.5       170.1   27.7     317.8         -6.1
u_slice_7  2, south, far, R0   266.9   51.2     499.9         -5.0       176.0   44.7     325.2         +1.3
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

.. site legs table: legs, run slice-budgets-sites, r12f (development build of 6bcfd2a)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.31      33.7    56.4       173.5      194.9     100.1      74.9        func
reset from the spine pipeline  in   u_slice_1  1     0.22      0.5     0.3        15.8       184.2     110.8      47.3        func
reset from the spine pipeline  in   u_slice_2  1     0.18      0.4     0.2        35.4       171.1     123.9      38.1        func
reset from the spine pipeline  in   u_slice_3  1     2.28      21.3    33.3       105.2      203.9     91.1       57.7        func
reset from the spine pipeline  in   u_slice_4  1     0.27      0.8     0.4        18.6       189.4     105.6      44.9        func
reset from the spine pipeline  in   u_slice_5  1     2.61      37.4    60.6       186.3      250.6     44.4       83.6        func
reset from the spine pipeline  in   u_slice_6  1     0.17      0.5     0.2        15.9       207.1     87.9       62.2        func
reset from the spine pipeline  in   u_slice_7  1     2.29      22.6    30.8       101.2      229.0     66.0       73.6        func
reset from the spine pipeline  in   u_slice_0  1     2.31      33.7    56.4       173.5      194.9     100.1      74.9        shift
reset from the spine pipeline  in   u_slice_1  1     0.22      0.5     0.3        15.8       184.2     110.8      47.3        shift
reset from the spine pipeline  in   u_slice_2  1     0.18      0.4     0.2        35.4       171.1     123.9      38.1        shift
reset from the spine pipeline  in   u_slice_3  1     2.28      21.3    33.3       105.2      203.9     91.1       57.7        shift
reset from the spine pipeline  in   u_slice_4  1     0.27      0.8     0.4        18.6       189.4     105.6      44.9        shift
reset from the spine pipeline  in   u_slice_5  1     2.61      37.4    60.6       186.3      250.6     44.4       83.6        shift
reset from the spine pipeline  in   u_slice_6  1     0.17      0.5     0.2        15.9       207.1     87.9       62.2        shift
reset from the spine pipeline  in   u_slice_7  1     2.29      22.6    30.8       101.2      229.0     66.0       73.6        shift
records from the crossbar      in   u_slice_0  43    2.39      34.3    62.6       198.1      327.1     102.9      67.3        func
records from the crossbar      in   u_slice_1  43    1.77      11.6    9.9        83.5       230.8     199.2      37.6        func
records from the crossbar      in   u_slice_2  43    1.82      12.7    11.4       95.2       276.3     153.7      31.6        func
records from the crossbar      in   u_slice_3  43    2.46      33.9    61.8       194.8      310.0     120.0      58.8        func
records from the crossbar      in   u_slice_4  43    1.23      8.0     7.4        87.7       229.3     200.7      31.0        func
records from the crossbar      in   u_slice_5  43    2.49      34.1    62.1       198.6      291.3     138.7      60.9        func
records from the crossbar      in   u_slice_6  43    2.74      21.7    20.8       104.1      341.7     88.3       78.6        func
records from the crossbar      in   u_slice_7  43    2.64      46.1    84.6       263.1      387.0     43.0       64.9        func
records from the crossbar      in   u_slice_0  43    2.39      34.3    62.6       198.1      327.1     102.9      67.3        shift
records from the crossbar      in   u_slice_1  43    1.77      11.6    9.9        83.5       230.8     199.2      37.6        shift
records from the crossbar      in   u_slice_2  43    1.82      12.7    11.4       95.2       276.3     153.7      31.6        shift
records from the crossbar      in   u_slice_3  43    2.46      33.9    61.8       194.8      310.0     120.0      58.8        shift
records from the crossbar      in   u_slice_4  43    1.23      8.0     7.4        87.7       229.3     200.7      31.0        shift
records from the crossbar      in   u_slice_5  43    2.49      34.1    62.1       198.6      291.3     138.7      60.9        shift
records from the crossbar      in   u_slice_6  43    2.74      21.7    20.8       104.1      341.7     88.3       78.6        shift
records from the crossbar      in   u_slice_7  43    2.64      46.1    84.6       263.1      387.0     43.0       64.9        shift
records from the crossbar      out  u_slice_0  1     2.22      44.2    83.4       130.3      286.9     108.1      156.7       func
records from the crossbar      out  u_slice_1  1     1.89      10.7    9.9        37.4       228.6     166.4      91.0        func
records from the crossbar      out  u_slice_2  1     2.81      15.6    18.9       51.0       218.3     176.7      94.2        func
records from the crossbar      out  u_slice_3  1     2.39      32.2    57.6       95.3       242.9     152.1      134.9       func
records from the crossbar      out  u_slice_4  1     1.07      9.8     6.0        36.0       249.1     145.9      103.7       func
records from the crossbar      out  u_slice_5  1     2.41      23.6    39.1       71.7       233.9     161.1      121.1       func
records from the crossbar      out  u_slice_6  1     2.85      24.7    38.6       76.2       170.1     224.9      70.0        func
records from the crossbar      out  u_slice_7  1     2.39      18.6    20.8       57.4       232.0     163.0      115.8       func
records from the crossbar      out  u_slice_0  1     2.22      44.2    83.4       130.3      286.9     108.1      156.7       shift
records from the crossbar      out  u_slice_1  1     1.89      10.7    9.9        37.4       228.6     166.4      91.0        shift
records from the crossbar      out  u_slice_2  1     2.81      15.6    18.9       51.0       218.3     176.7      94.2        shift
records from the crossbar      out  u_slice_3  1     2.39      32.2    57.6       95.3       242.9     152.1      134.9       shift
records from the crossbar      out  u_slice_4  1     1.07      9.8     6.0        36.0       249.1     145.9      103.7       shift
records from the crossbar      out  u_slice_5  1     2.41      23.6    39.1       71.7       233.9     161.1      121.1       shift
records from the crossbar      out  u_slice_6  1     2.85      24.7    38.6       76.2       170.1     224.9      70.0        shift
records from the crossbar      out  u_slice_7  1     2.39      18.6    20.8       57.4       232.0     163.0      115.8       shift
table requests                 out  u_slice_0  296   4.02      46.6    86.4       137.2      386.0     59.0       92.7        func
table requests                 out  u_slice_1  296   5.38      25.6    64.7       83.0       289.0     156.0      33.1        func
table requests                 out  u_slice_2  296   1.55      7.6     6.3        32.5       265.1     179.9      47.2        func
table requests                 out  u_slice_3  296   3.96      45.9    85.7       139.4      334.7     110.3      72.9        func
table requests                 out  u_slice_4  296   1.10      6.6     4.0        28.8       245.3     199.7      50.3        func
table requests                 out  u_slice_5  296   3.98      48.6    89.7       140.2      337.1     107.9      63.5        func
table requests                 out  u_slice_6  296   4.93      21.9    59.7       75.6       303.7     141.3      42.7        func
table requests                 out  u_slice_7  296   4.04      47.7    89.6       141.2      341.8     103.2      67.6        func
table requests                 out  u_slice_0  296   4.02      46.6    86.4       137.2      386.0     59.0       92.7        shift
table requests                 out  u_slice_1  296   5.38      25.6    64.7       83.0       289.0     156.0      33.1        shift
table requests                 out  u_slice_2  296   1.55      7.6     6.3        32.5       265.1     179.9      47.2        shift
table requests                 out  u_slice_3  296   3.96      45.9    85.7       139.4      334.7     110.3      72.9        shift
table requests                 out  u_slice_4  296   1.10      6.6     4.0        28.8       245.3     199.7      50.3        shift
table requests                 out  u_slice_5  296   3.98      48.6    89.7       140.2      337.1     107.9      63.5        shift
table requests                 out  u_slice_6  296   4.93      21.9    59.7       75.6       303.7     141.3      42.7        shift
table requests                 out  u_slice_7  296   4.04      47.7    89.6       141.2      341.8     103.2      67.6        shift
table requests                 in   u_slice_0  1     2.26      21.2    31.7       100.0      240.6     179.4      77.6        func
table requests                 in   u_slice_1  1     0.90      6.2     4.4        92.3       178.8     241.2      43.2        func
table requests                 in   u_slice_2  1     0.33      2.1     0.8        57.9       191.5     228.5      46.3        func
table requests                 in   u_slice_3  1     2.26      20.0    28.1       97.5       256.6     163.4      77.8        func
table requests                 in   u_slice_4  1     0.61      2.7     1.5        60.5       167.4     252.6      36.8        func
table requests                 in   u_slice_5  1     2.26      20.9    33.0       112.2      262.6     157.4      78.2        func
table requests                 in   u_slice_6  1     0.51      3.0     1.4        64.4       191.6     228.4      49.0        func
table requests                 in   u_slice_7  1     2.23      22.0    35.0       110.8      285.6     134.4      96.9        func
table requests                 in   u_slice_0  1     2.26      21.2    31.7       100.0      240.6     179.4      77.6        shift
table requests                 in   u_slice_1  1     0.90      6.2     4.4        92.3       178.8     241.2      43.2        shift
table requests                 in   u_slice_2  1     0.33      2.1     0.8        57.9       191.5     228.5      46.3        shift
table requests                 in   u_slice_3  1     2.26      20.0    28.1       97.5       256.6     163.4      77.8        shift
table requests                 in   u_slice_4  1     0.61      2.7     1.5        60.5       167.4     252.6      36.8        shift
table requests                 in   u_slice_5  1     2.26      20.9    33.0       112.2      262.6     157.4      78.2        shift
table requests                 in   u_slice_6  1     0.51      3.0     1.4        64.4       191.6     228.4      49.0        shift
table requests                 in   u_slice_7  1     2.23      22.0    35.0       110.8      285.6     134.4      96.9        shift
fill responses                 in   u_slice_0  262   2.96      45.0    84.4       265.9      363.6     61.4       85.5        func
fill responses                 in   u_slice_1  262   3.29      28.6    25.3       127.2      269.1     155.9      47.0        func
fill responses                 in   u_slice_2  262   2.76      28.6    20.1       128.1      299.2     125.8      33.8        func
fill responses                 in   u_slice_3  262   3.21      45.4    84.5       263.9      344.3     80.7       70.4        func
fill responses                 in   u_slice_4  262   1.07      7.5     5.6        71.7       252.9     172.1      18.8        func
fill responses                 in   u_slice_5  262   3.18      47.1    82.1       253.7      287.6     137.4      43.2        func
fill responses                 in   u_slice_6  262   3.39      20.4    30.8       132.8      293.2     131.8      45.6        func
fill responses                 in   u_slice_7  262   3.06      45.1    85.3       266.9      379.0     46.0       71.5        func
fill responses                 in   u_slice_0  262   2.96      45.0    84.4       265.9      363.6     61.4       85.5        shift
fill responses                 in   u_slice_1  262   3.29      28.6    25.3       127.2      269.1     155.9      47.0        shift
fill responses                 in   u_slice_2  262   2.76      28.6    20.1       128.1      299.2     125.8      33.8        shift
fill responses                 in   u_slice_3  262   3.21      45.4    84.5       263.9      344.3     80.7       70.4        shift
fill responses                 in   u_slice_4  262   1.07      7.5     5.6        71.7       252.9     172.1      18.8        shift
fill responses                 in   u_slice_5  262   3.18      47.1    82.1       253.7      287.6     137.4      43.2        shift
fill responses                 in   u_slice_6  262   3.39      20.4    30.8       132.8      293.2     131.8      45.6        shift
fill responses                 in   u_slice_7  262   3.06      45.1    85.3       266.9      379.0     46.0       71.5        shift
class-change hints             out  u_slice_0  65    3.33      45.1    84.0       142.9      400.8     59.2       128.5       func
class-change hints             out  u_slice_1  65    5.00      29.6    65.7       94.3       316.8     143.2      42.2        func
class-change hints             out  u_slice_2  65    5.75      30.2    63.0       93.0       340.8     119.2      55.2        func
class-change hints             out  u_slice_3  65    3.15      48.6    90.4       141.8      414.8     45.2       136.3       func
class-change hints             out  u_slice_4  65    3.44      17.4    30.1       66.2       280.4     179.6      33.1        func
class-change hints             out  u_slice_5  65    3.38      46.9    87.0       142.2      372.3     87.7       76.0        func
class-change hints             out  u_slice_6  65    7.08      39.0    95.0       108.1      364.2     95.8       42.6        func
class-change hints             out  u_slice_7  65    3.88      45.3    81.2       130.9      397.2     62.8       127.1       func
class-change hints             out  u_slice_0  65    3.33      45.1    84.0       142.9      400.8     59.2       128.5       shift
class-change hints             out  u_slice_1  65    5.00      29.6    65.7       94.3       316.8     143.2      42.2        shift
class-change hints             out  u_slice_2  65    5.75      30.2    63.0       93.0       340.8     119.2      55.2        shift
class-change hints             out  u_slice_3  65    3.15      48.6    90.4       141.8      414.8     45.2       136.3       shift
class-change hints             out  u_slice_4  65    3.44      17.4    30.1       66.2       280.4     179.6      33.1        shift
class-change hints             out  u_slice_5  65    3.38      46.9    87.0       142.2      372.3     87.7       76.0        shift
class-change hints             out  u_slice_6  65    7.08      39.0    95.0       108.1      364.2     95.8       42.6        shift
class-change hints             out  u_slice_7  65    3.88      45.3    81.2       130.9      397.2     62.8       127.1       shift
class-change hints             in   u_slice_0  1     2.24      21.3    34.9       111.9      230.3     194.7      58.1        func
class-change hints             in   u_slice_1  1     1.11      10.1    7.0        66.5       272.2     152.8      63.4        func
class-change hints             in   u_slice_2  1     1.06      12.3    9.0        81.2       310.8     114.2      82.8        func
class-change hints             in   u_slice_3  1     2.47      20.7    26.3       89.0       257.0     168.0      63.6        func
class-change hints             in   u_slice_4  1     1.22      10.6    9.0        96.8       290.8     134.2      68.6        func
class-change hints             in   u_slice_5  1     2.54      35.6    59.6       183.9      311.7     113.3      94.5        func
class-change hints             in   u_slice_6  1     1.37      16.1    13.0       102.2      298.3     126.7      76.6        func
class-change hints             in   u_slice_7  1     2.32      44.5    76.0       233.1      331.1     93.9       119.1       func
class-change hints             in   u_slice_0  1     2.24      21.3    34.9       111.9      230.3     194.7      58.1        shift
class-change hints             in   u_slice_1  1     1.11      10.1    7.0        66.5       272.2     152.8      63.4        shift
class-change hints             in   u_slice_2  1     1.06      12.3    9.0        81.2       310.8     114.2      82.8        shift
class-change hints             in   u_slice_3  1     2.47      20.7    26.3       89.0       257.0     168.0      63.6        shift
class-change hints             in   u_slice_4  1     1.22      10.6    9.0        96.8       290.8     134.2      68.6        shift
class-change hints             in   u_slice_5  1     2.54      35.6    59.6       183.9      311.7     113.3      94.5        shift
class-change hints             in   u_slice_6  1     1.37      16.1    13.0       102.2      298.3     126.7      76.6        shift
class-change hints             in   u_slice_7  1     2.32      44.5    76.0       233.1      331.1     93.9       119.1       shift
flush and counter events       in   u_slice_0  1     2.23      22.4    35.7       111.3      370.1     89.9       126.9       func
flush and counter events       in   u_slice_1  1     0.96      10.3    9.2        81.9       299.1     160.9      88.0        func
flush and counter events       in   u_slice_2  1     0.72      17.1    8.8        80.4       231.1     228.9      53.5        func
flush and counter events       in   u_slice_3  1     2.58      23.6    39.2       130.2      316.9     143.1      96.0        func
flush and counter events       in   u_slice_4  1     0.30      0.9     0.5        23.2       229.7     230.3      48.3        func
flush and counter events       in   u_slice_5  1     2.36      33.0    52.5       161.6      274.0     186.0      76.9        func
flush and counter events       in   u_slice_6  1     2.59      24.1    35.9       144.6      263.0     197.0      86.9        func
flush and counter events       in   u_slice_7  1     2.27      33.4    56.9       180.9      361.1     98.9       142.3       func
flush and counter events       in   u_slice_0  1     2.23      22.4    35.7       111.3      370.1     89.9       126.9       shift
flush and counter events       in   u_slice_1  1     0.96      10.3    9.2        81.9       299.1     160.9      88.0        shift
flush and counter events       in   u_slice_2  1     0.72      17.1    8.8        80.4       231.1     228.9      53.5        shift
flush and counter events       in   u_slice_3  1     2.58      23.6    39.2       130.2      316.9     143.1      96.0        shift
flush and counter events       in   u_slice_4  1     0.30      0.9     0.5        23.2       229.7     230.3      48.3        shift
flush and counter events       in   u_slice_5  1     2.36      33.0    52.5       161.6      274.0     186.0      76.9        shift
flush and counter events       in   u_slice_6  1     2.59      24.1    35.9       144.6      263.0     197.0      86.9        shift
flush and counter events       in   u_slice_7  1     2.27      33.4    56.9       180.9      361.1     98.9       142.3       shift
flush and counter events       out  u_slice_0  3     2.64      33.8    60.5       105.3      289.6     145.4      108.3       func
flush and counter events       out  u_slice_1  3     1.77      12.9    10.0       46.7       245.3     189.7      94.7        func
flush and counter events       out  u_slice_2  3     3.61      23.4    40.4       76.0       218.7     216.3      55.9        func
flush and counter events       out  u_slice_3  3     2.36      46.0    88.7       141.0      336.5     98.5       174.8       func
flush and counter events       out  u_slice_4  3     1.59      8.3     6.7        32.9       160.5     274.5      56.5        func
flush and counter events       out  u_slice_5  3     2.42      34.2    62.0       106.5      252.6     182.4      103.5       func
flush and counter events       out  u_slice_6  3     3.75      31.5    56.6       99.4       220.8     214.2      92.3        func
flush and counter events       out  u_slice_7  3     2.50      24.6    38.7       78.7       297.5     137.5      133.7       func
flush and counter events       out  u_slice_0  3     2.64      33.8    60.5       105.3      289.6     145.4      108.3       shift
flush and counter events       out  u_slice_1  3     1.77      12.9    10.0       46.7       245.3     189.7      94.7        shift
flush and counter events       out  u_slice_2  3     3.61      23.4    40.4       76.0       218.7     216.3      55.9        shift
flush and counter events       out  u_slice_3  3     2.36      46.0    88.7       141.0      336.5     98.5       174.8       shift
flush and counter events       out  u_slice_4  3     1.59      8.3     6.7        32.9       160.5     274.5      56.5        shift
flush and counter events       out  u_slice_5  3     2.42      34.2    62.0       106.5      252.6     182.4      103.5       shift
flush and counter events       out  u_slice_6  3     3.75      31.5    56.6       99.4       220.8     214.2      92.3        shift
flush and counter events       out  u_slice_7  3     2.50      24.6    38.7       78.7       297.5     137.5      133.7       shift
scan                           in   u_slice_0  5     3.07      33.9    57.8       182.5      924.6     4575.4     158.9       shift
scan                           in   u_slice_1  5     2.23      12.9    17.1       93.6       857.7     4642.3     102.5       shift
scan                           in   u_slice_2  5     2.38      12.3    14.4       82.8       975.3     4524.7     143.0       shift
scan                           in   u_slice_3  5     3.01      42.1    74.0       225.9      1103.0    4397.0     238.8       shift
scan                           in   u_slice_4  5     1.72      15.7    15.8       103.0      858.7     4641.3     100.2       shift
scan                           in   u_slice_5  5     2.73      45.7    74.5       227.8      1081.3    4418.7     203.0       shift
scan                           in   u_slice_6  5     2.63      13.8    19.7       98.3       994.1     4505.9     177.5       shift
scan                           in   u_slice_7  5     2.72      34.5    52.6       165.8      1161.3    4338.7     259.2       shift
scan                           out  u_slice_0  4     2.70      37.5    69.2       114.7      985.1     4514.9     212.5       shift
scan                           out  u_slice_1  4     2.32      8.9     12.6       35.9       863.2     4636.8     128.2       shift
scan                           out  u_slice_2  4     2.52      14.8    17.6       55.2       1006.4    4493.6     194.9       shift
scan                           out  u_slice_3  4     2.63      35.5    64.1       110.2      1111.1    4388.9     253.0       shift
scan                           out  u_slice_4  4     3.09      16.7    20.5       57.3       860.6     4639.4     160.8       shift
scan                           out  u_slice_5  4     3.14      36.2    65.6       114.2      1073.4    4426.6     209.0       shift
scan                           out  u_slice_6  4     2.46      14.2    16.2       50.5       1076.5    4423.5     190.7       shift
scan                           out  u_slice_7  4     3.23      41.3    82.9       124.2      1217.5    4282.5     320.2       shift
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

.. site legs table: budgets, run slice-budgets-sites, r12f (development build of 6bcfd2a)

=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
Budget                                     Late (ps)                                                      Early (ps)
-----------------------------------------  -------------------------------------------------------------  -----------------------------------------------------------
Interface                      Dir  Mode   Max   Top      At            Slice   Top margin  Slice margin  Min  Top      At            Slice  Top margin  Slice margin
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
reset from the spine pipeline  in   func   295   250.6    u_slice_5 SS  337.4   44.4        42.4          0    38.1     u_slice_2 FF  -35.6  38.1        35.6
reset from the spine pipeline  in   shift  295   250.6    u_slice_5 SS  9596.7  44.4        9301.7        0    38.1     u_slice_2 FF  -35.6  38.1        35.6
records from the crossbar      in   func   430   387.0    u_slice_7 SS  498.6   43.0        68.6          0    31.0     u_slice_4 FF  -28.7  31.0        28.7
records from the crossbar      in   shift  430   387.0    u_slice_7 SS  9757.9  43.0        9327.9        0    31.0     u_slice_4 FF  -28.7  31.0        28.7
records from the crossbar      out  func   395   286.9    u_slice_0 SS  511.4   108.1       116.4         -25  45.0     u_slice_6 FF  -83.9  70.0        58.9
records from the crossbar      out  shift  395   286.9    u_slice_0 SS  9770.7  108.1       9375.7        -25  45.0     u_slice_6 FF  -83.9  70.0        58.9
table requests                 out  func   445   386.0    u_slice_0 SS  475.0   59.0        30.0          -45  -11.9    u_slice_1 SS  -87.8  33.1        42.8
table requests                 out  shift  445   386.0    u_slice_0 SS  9734.3  59.0        9289.3        -45  -11.9    u_slice_1 SS  -87.8  33.1        42.8
table requests                 in   func   420   285.6    u_slice_7 SS  518.5   134.4       98.5          0    36.8     u_slice_4 FF  -28.2  36.8        28.2
table requests                 in   shift  420   285.6    u_slice_7 SS  9777.8  134.4       9357.8        0    36.8     u_slice_4 FF  -28.2  36.8        28.2
fill responses                 in   func   425   379.0    u_slice_7 SS  494.6   46.0        69.6          0    18.8     u_slice_4 FF  -22.9  18.8        22.9
fill responses                 in   shift  425   379.0    u_slice_7 SS  9753.9  46.0        9328.9        0    18.8     u_slice_4 FF  -22.9  18.8        22.9
class-change hints             out  func   460   414.8    u_slice_3 SS  492.5   45.2        32.5          -45  -11.9    u_slice_4 SS  -79.6  33.1        34.6
class-change hints             out  shift  460   414.8    u_slice_3 SS  9751.8  45.2        9291.8        -45  -11.9    u_slice_4 SS  -79.6  33.1        34.6
class-change hints             in   func   425   331.1    u_slice_7 SS  555.6   93.9        130.6         15   73.1     u_slice_0 FF  -11.3  58.1        26.3
class-change hints             in   shift  425   331.1    u_slice_7 SS  9815.0  93.9        9390.0        15   73.1     u_slice_0 FF  -11.3  58.1        26.3
flush and counter events       in   func   460   370.1    u_slice_0 SS  582.4   89.9        122.4         25   73.3     u_slice_4 FF  0.6    48.3        24.4
flush and counter events       in   shift  460   370.1    u_slice_0 SS  9841.7  89.9        9381.7        25   73.3     u_slice_4 FF  0.6    48.3        24.4
flush and counter events       out  func   435   336.5    u_slice_3 SS  506.1   98.5        71.1          -30  25.9     u_slice_2 FF  -87.1  55.9        57.1
flush and counter events       out  shift  435   336.5    u_slice_3 SS  9765.4  98.5        9330.4        -30  25.9     u_slice_2 FF  -87.1  55.9        57.1
scan                           in   func   330   no path                490.2   no path     160.2         0    no path                -26.7  no path     26.7
scan                           in   shift  5500  1161.3   u_slice_7 SS  9749.5  4338.7      4249.5        80   180.2    u_slice_4 FF  -26.7  100.2       106.7
scan                           out  func   330   no path                444.6   no path     114.6         -15  no path                -79.1  no path     64.1
scan                           out  shift  5500  1217.5   u_slice_7 SS  9703.9  4282.5      4203.9        65   193.2    u_slice_1 FF  -79.1  128.2       144.1
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============

What the margins show
---------------------

On the development build of ``6bcfd2a`` (run record
*slice-budgets-sites*, run r12f) every row of the legs and budgets tables
holds, late and early, in both modes at SS and FF, at every site. The
worst margins on the top's side are 43.0 ps late (records into
``u_slice_7`` at SS) and 18.8 ps early (fill responses into
``u_slice_4`` at FF); on
the slice's side they are 30.0 ps late (table requests out) and 22.9 ps
early (fill responses in). The scan pins keep over 4 ns in the shift mode.

Two of the sixteen references miss the 10 ps: ``u_slice_3`` at +10.7 ps
and ``u_slice_5`` at +10.2 ps, both at FF, so ``make site-legs`` fails on
that layout. Both are far slices, whose clocks lag more at FF than at SS
because more of their path is wire (12.0 ps and 17.7 ps of gap at the run
before), and delay buffers and thresholds move both corners in the ratio
of cell delays. Their SS references are -1.3 ps and -7.5 ps. Three
attempts (a biased tree with delay buffers, trims on the global routes,
and the ECO's balance on exact extraction in three versions) did not bring
them inside; a shorter wire share on the far slices' clock paths would.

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
