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

.. site legs table: pins, run release-1.3 (layout of commit 9697d79)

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

.. site legs table: clocks, run release-1.3 (layout of commit 9697d79)

=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
Slice      Site                Pin SS  Slew SS  Reference SS  To top SS  Pin FF  Slew FF  Reference FF  To top FF
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
u_slice_0  0, north, far, MX   245.6   60.8     479.7         -2.3       160.8   52.0     310.6         +5.1
u_slice_1  0, north, near, MX  251.0   41.1     482.6         +0.6       155.6   22.5     302.8         -2.7
u_slice_2  0, south, near, R0  250.3   42.0     482.0         -0.0       157.7   23.3     305.0         -0.5
u_slice_3  0, south, far, R0   246.3   63.8     480.7         -1.3       169.0   58.9     319.3         +13.8
u_slice_4  1, south, near, R0  250.4   42.1     482.1         +0.1       157.7   23.2     305.0         -0.5
u_slice_5  1, south, far, R0   237.9   53.2     471.1         -10.9      167.3   47.9     316.8         +11.3
u_slice_6  2, south, near, R0  251.1   57.5     484.9         +2.9       152.5   26.4     300.1         -5.4
u_slice_7  2, south, far, R0   238.8   49.0     471.5         -10.5      167.9   43.8     317.1         +11.6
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

.. site legs table: legs, run release-1.3 (layout of commit 9697d79)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.27      22.7    38.0       120.1      182.0     113.0      61.5        func
reset from the spine pipeline  in   u_slice_1  1     0.16      0.4     0.2        15.5       135.0     160.0      33.3        func
reset from the spine pipeline  in   u_slice_2  1     0.12      0.3     0.1        33.3       169.2     125.8      40.3        func
reset from the spine pipeline  in   u_slice_3  1     2.26      43.3    90.9       311.7      223.4     71.6       85.2        func
reset from the spine pipeline  in   u_slice_4  1     0.26      0.6     0.3        27.6       144.1     150.9      29.4        func
reset from the spine pipeline  in   u_slice_5  1     2.71      27.7    50.4       190.0      204.4     90.6       61.7        func
reset from the spine pipeline  in   u_slice_6  1     0.17      0.4     0.2        25.3       137.7     157.3      33.9        func
reset from the spine pipeline  in   u_slice_7  1     3.53      37.5    67.1       205.7      240.8     54.2       92.2        func
reset from the spine pipeline  in   u_slice_0  1     2.27      22.7    38.0       120.1      182.0     113.0      61.5        shift
reset from the spine pipeline  in   u_slice_1  1     0.16      0.4     0.2        15.5       135.0     160.0      33.3        shift
reset from the spine pipeline  in   u_slice_2  1     0.12      0.3     0.1        33.3       169.2     125.8      40.3        shift
reset from the spine pipeline  in   u_slice_3  1     2.26      43.3    90.9       311.7      223.4     71.6       85.2        shift
reset from the spine pipeline  in   u_slice_4  1     0.26      0.6     0.3        27.6       144.1     150.9      29.4        shift
reset from the spine pipeline  in   u_slice_5  1     2.71      27.7    50.4       190.0      204.4     90.6       61.7        shift
reset from the spine pipeline  in   u_slice_6  1     0.17      0.4     0.2        25.3       137.7     157.3      33.9        shift
reset from the spine pipeline  in   u_slice_7  1     3.53      37.5    67.1       205.7      240.8     54.2       92.2        shift
records from the crossbar      in   u_slice_0  43    2.43      43.8    72.5       236.9      316.2     113.8      73.7        func
records from the crossbar      in   u_slice_1  43    1.69      10.1    10.2       99.5       244.2     185.8      46.5        func
records from the crossbar      in   u_slice_2  43    1.04      4.5     3.0        87.2       217.1     212.9      35.4        func
records from the crossbar      in   u_slice_3  43    2.48      34.3    67.3       240.8      324.3     105.7      53.6        func
records from the crossbar      in   u_slice_4  43    1.43      8.9     8.0        101.2      225.5     204.5      36.4        func
records from the crossbar      in   u_slice_5  43    2.41      43.7    82.4       256.6      304.0     126.0      58.1        func
records from the crossbar      in   u_slice_6  43    2.85      17.7    25.6       122.8      325.5     104.5      80.8        func
records from the crossbar      in   u_slice_7  43    2.75      46.5    78.8       250.4      352.1     77.9       68.9        func
records from the crossbar      in   u_slice_0  43    2.43      43.8    72.5       236.9      316.2     113.8      73.7        shift
records from the crossbar      in   u_slice_1  43    1.69      10.1    10.2       99.5       244.2     185.8      46.5        shift
records from the crossbar      in   u_slice_2  43    1.04      4.5     3.0        87.2       217.1     212.9      35.4        shift
records from the crossbar      in   u_slice_3  43    2.48      34.3    67.3       240.8      324.3     105.7      53.6        shift
records from the crossbar      in   u_slice_4  43    1.43      8.9     8.0        101.2      225.5     204.5      36.4        shift
records from the crossbar      in   u_slice_5  43    2.41      43.7    82.4       256.6      304.0     126.0      58.1        shift
records from the crossbar      in   u_slice_6  43    2.85      17.7    25.6       122.8      325.5     104.5      80.8        shift
records from the crossbar      in   u_slice_7  43    2.75      46.5    78.8       250.4      352.1     77.9       68.9        shift
records from the crossbar      out  u_slice_0  1     2.27      44.1    81.5       129.5      274.0     121.0      153.2       func
records from the crossbar      out  u_slice_1  1     1.54      12.9    10.2       43.3       236.3     158.7      90.8        func
records from the crossbar      out  u_slice_2  1     3.53      18.6    27.4       58.3       115.4     279.6      60.1        func
records from the crossbar      out  u_slice_3  1     2.25      23.2    38.4       70.8       234.4     160.6      126.0       func
records from the crossbar      out  u_slice_4  1     1.34      8.8     5.9        33.2       153.5     241.5      50.1        func
records from the crossbar      out  u_slice_5  1     2.21      21.5    35.8       67.1       186.4     208.6      99.9        func
records from the crossbar      out  u_slice_6  1     4.49      29.5    64.0       88.4       198.2     196.8      92.0        func
records from the crossbar      out  u_slice_7  1     2.25      33.1    59.6       99.2       270.4     124.6      155.0       func
records from the crossbar      out  u_slice_0  1     2.27      44.1    81.5       129.5      274.0     121.0      153.2       shift
records from the crossbar      out  u_slice_1  1     1.54      12.9    10.2       43.3       236.3     158.7      90.8        shift
records from the crossbar      out  u_slice_2  1     3.53      18.6    27.4       58.3       115.4     279.6      60.1        shift
records from the crossbar      out  u_slice_3  1     2.25      23.2    38.4       70.8       234.4     160.6      126.0       shift
records from the crossbar      out  u_slice_4  1     1.34      8.8     5.9        33.2       153.5     241.5      50.1        shift
records from the crossbar      out  u_slice_5  1     2.21      21.5    35.8       67.1       186.4     208.6      99.9        shift
records from the crossbar      out  u_slice_6  1     4.49      29.5    64.0       88.4       198.2     196.8      92.0        shift
records from the crossbar      out  u_slice_7  1     2.25      33.1    59.6       99.2       270.4     124.6      155.0       shift
table requests                 out  u_slice_0  296   4.02      47.7    90.2       146.3      373.5     71.5       77.7        func
table requests                 out  u_slice_1  296   4.86      26.9    49.7       77.7       326.0     119.0      22.8        func
table requests                 out  u_slice_2  296   3.37      18.2    31.3       71.0       337.2     107.8      23.6        func
table requests                 out  u_slice_3  296   3.70      46.5    87.5       133.3      319.2     125.8      67.8        func
table requests                 out  u_slice_4  296   1.12      5.8     4.5        30.5       231.8     213.2      45.3        func
table requests                 out  u_slice_5  296   4.27      48.3    92.4       147.4      315.1     129.9      65.9        func
table requests                 out  u_slice_6  296   1.47      6.7     5.6        32.5       286.7     158.3      50.1        func
table requests                 out  u_slice_7  296   4.39      48.0    93.0       140.1      362.8     82.2       57.2        func
table requests                 out  u_slice_0  296   4.02      47.7    90.2       146.3      373.5     71.5       77.7        shift
table requests                 out  u_slice_1  296   4.86      26.9    49.7       77.7       326.0     119.0      22.8        shift
table requests                 out  u_slice_2  296   3.37      18.2    31.3       71.0       337.2     107.8      23.6        shift
table requests                 out  u_slice_3  296   3.70      46.5    87.5       133.3      319.2     125.8      67.8        shift
table requests                 out  u_slice_4  296   1.12      5.8     4.5        30.5       231.8     213.2      45.3        shift
table requests                 out  u_slice_5  296   4.27      48.3    92.4       147.4      315.1     129.9      65.9        shift
table requests                 out  u_slice_6  296   1.47      6.7     5.6        32.5       286.7     158.3      50.1        shift
table requests                 out  u_slice_7  296   4.39      48.0    93.0       140.1      362.8     82.2       57.2        shift
table requests                 in   u_slice_0  1     3.01      22.2    32.6       158.8      283.9     136.1      90.1        func
table requests                 in   u_slice_1  1     1.32      5.5     5.7        77.5       173.7     246.3      43.9        func
table requests                 in   u_slice_2  1     0.83      4.7     2.9        78.8       197.8     222.2      53.3        func
table requests                 in   u_slice_3  1     2.23      22.2    38.8       129.6      223.6     196.4      64.1        func
table requests                 in   u_slice_4  1     0.13      0.3     0.1        15.0       204.1     215.9      50.2        func
table requests                 in   u_slice_5  1     2.26      22.7    33.9       106.0      245.9     174.1      67.2        func
table requests                 in   u_slice_6  1     0.58      3.4     1.7        62.0       181.2     238.8      49.7        func
table requests                 in   u_slice_7  1     2.26      20.5    34.8       137.7      268.5     151.5      73.2        func
table requests                 in   u_slice_0  1     3.01      22.2    32.6       158.8      283.9     136.1      90.1        shift
table requests                 in   u_slice_1  1     1.32      5.5     5.7        77.5       173.7     246.3      43.9        shift
table requests                 in   u_slice_2  1     0.83      4.7     2.9        78.8       197.8     222.2      53.3        shift
table requests                 in   u_slice_3  1     2.23      22.2    38.8       129.6      223.6     196.4      64.1        shift
table requests                 in   u_slice_4  1     0.13      0.3     0.1        15.0       204.1     215.9      50.2        shift
table requests                 in   u_slice_5  1     2.26      22.7    33.9       106.0      245.9     174.1      67.2        shift
table requests                 in   u_slice_6  1     0.58      3.4     1.7        62.0       181.2     238.8      49.7        shift
table requests                 in   u_slice_7  1     2.26      20.5    34.8       137.7      268.5     151.5      73.2        shift
fill responses                 in   u_slice_0  262   3.64      45.0    88.9       310.7      361.9     63.1       64.7        func
fill responses                 in   u_slice_1  262   3.18      30.8    30.6       123.6      257.1     167.9      29.1        func
fill responses                 in   u_slice_2  262   2.63      30.8    22.4       134.3      276.0     149.0      25.9        func
fill responses                 in   u_slice_3  262   3.55      46.9    86.5       274.6      342.0     83.0       49.2        func
fill responses                 in   u_slice_4  262   0.97      8.2     5.6        76.2       239.7     185.3      27.1        func
fill responses                 in   u_slice_5  262   4.42      46.1    89.4       272.6      306.4     118.6      50.0        func
fill responses                 in   u_slice_6  262   4.00      19.2    42.8       163.0      263.6     161.4      32.1        func
fill responses                 in   u_slice_7  262   3.84      44.3    80.1       264.6      340.4     84.6       66.8        func
fill responses                 in   u_slice_0  262   3.64      45.0    88.9       310.7      361.9     63.1       64.7        shift
fill responses                 in   u_slice_1  262   3.18      30.8    30.6       123.6      257.1     167.9      29.1        shift
fill responses                 in   u_slice_2  262   2.63      30.8    22.4       134.3      276.0     149.0      25.9        shift
fill responses                 in   u_slice_3  262   3.55      46.9    86.5       274.6      342.0     83.0       49.2        shift
fill responses                 in   u_slice_4  262   0.97      8.2     5.6        76.2       239.7     185.3      27.1        shift
fill responses                 in   u_slice_5  262   4.42      46.1    89.4       272.6      306.4     118.6      50.0        shift
fill responses                 in   u_slice_6  262   4.00      19.2    42.8       163.0      263.6     161.4      32.1        shift
fill responses                 in   u_slice_7  262   3.84      44.3    80.1       264.6      340.4     84.6       66.8        shift
class-change hints             out  u_slice_0  65    3.76      46.0    92.9       142.9      347.7     112.3      96.9        func
class-change hints             out  u_slice_1  65    2.96      19.9    25.4       66.9       361.8     98.2       23.0        func
class-change hints             out  u_slice_2  65    5.72      30.9    71.4       98.5       302.7     157.3      42.3        func
class-change hints             out  u_slice_3  65    4.15      45.7    83.3       116.5      389.4     70.6       138.2       func
class-change hints             out  u_slice_4  65    4.24      21.3    40.3       73.8       313.9     146.1      21.9        func
class-change hints             out  u_slice_5  65    3.26      49.8    96.5       156.9      347.3     112.7      105.4       func
class-change hints             out  u_slice_6  65    5.57      32.3    78.5       107.8      346.4     113.6      49.6        func
class-change hints             out  u_slice_7  65    4.02      45.7    86.5       143.1      369.8     90.2       144.0       func
class-change hints             out  u_slice_0  65    3.76      46.0    92.9       142.9      347.7     112.3      96.9        shift
class-change hints             out  u_slice_1  65    2.96      19.9    25.4       66.9       361.8     98.2       23.0        shift
class-change hints             out  u_slice_2  65    5.72      30.9    71.4       98.5       302.7     157.3      42.3        shift
class-change hints             out  u_slice_3  65    4.15      45.7    83.3       116.5      389.4     70.6       138.2       shift
class-change hints             out  u_slice_4  65    4.24      21.3    40.3       73.8       313.9     146.1      21.9        shift
class-change hints             out  u_slice_5  65    3.26      49.8    96.5       156.9      347.3     112.7      105.4       shift
class-change hints             out  u_slice_6  65    5.57      32.3    78.5       107.8      346.4     113.6      49.6        shift
class-change hints             out  u_slice_7  65    4.02      45.7    86.5       143.1      369.8     90.2       144.0       shift
class-change hints             in   u_slice_0  1     2.29      22.6    29.8       96.3       235.7     189.3      60.0        func
class-change hints             in   u_slice_1  1     1.31      6.1     5.6        44.6       188.7     236.3      34.2        func
class-change hints             in   u_slice_2  1     0.99      5.6     4.4        55.3       184.1     240.9      30.4        func
class-change hints             in   u_slice_3  1     2.73      27.1    47.6       153.0      234.1     190.9      68.3        func
class-change hints             in   u_slice_4  1     1.69      7.6     8.2        74.6       254.1     170.9      56.0        func
class-change hints             in   u_slice_5  1     2.37      22.3    35.8       120.0      272.5     152.5      64.4        func
class-change hints             in   u_slice_6  1     1.30      11.7    9.0        58.9       220.8     204.2      62.7        func
class-change hints             in   u_slice_7  1     2.35      22.4    35.6       116.2      222.5     202.5      60.1        func
class-change hints             in   u_slice_0  1     2.29      22.6    29.8       96.3       235.7     189.3      60.0        shift
class-change hints             in   u_slice_1  1     1.31      6.1     5.6        44.6       188.7     236.3      34.2        shift
class-change hints             in   u_slice_2  1     0.99      5.6     4.4        55.3       184.1     240.9      30.4        shift
class-change hints             in   u_slice_3  1     2.73      27.1    47.6       153.0      234.1     190.9      68.3        shift
class-change hints             in   u_slice_4  1     1.69      7.6     8.2        74.6       254.1     170.9      56.0        shift
class-change hints             in   u_slice_5  1     2.37      22.3    35.8       120.0      272.5     152.5      64.4        shift
class-change hints             in   u_slice_6  1     1.30      11.7    9.0        58.9       220.8     204.2      62.7        shift
class-change hints             in   u_slice_7  1     2.35      22.4    35.6       116.2      222.5     202.5      60.1        shift
flush and counter events       in   u_slice_0  1     2.40      24.9    40.0       129.5      295.1     164.9      90.1        func
flush and counter events       in   u_slice_1  1     1.24      21.0    10.6       112.9      221.3     238.7      50.2        func
flush and counter events       in   u_slice_2  1     1.33      21.0    10.1       112.6      221.4     238.6      47.6        func
flush and counter events       in   u_slice_3  1     2.39      23.6    42.6       164.0      320.7     139.3      88.7        func
flush and counter events       in   u_slice_4  1     0.26      0.7     0.4        18.9       237.1     222.9      59.6        func
flush and counter events       in   u_slice_5  1     2.40      22.8    34.5       107.6      258.9     201.1      66.7        func
flush and counter events       in   u_slice_6  1     2.37      28.5    35.4       117.9      247.2     212.8      84.1        func
flush and counter events       in   u_slice_7  1     2.31      33.8    62.3       219.2      367.4     92.6       137.1       func
flush and counter events       in   u_slice_0  1     2.40      24.9    40.0       129.5      295.1     164.9      90.1        shift
flush and counter events       in   u_slice_1  1     1.24      21.0    10.6       112.9      221.3     238.7      50.2        shift
flush and counter events       in   u_slice_2  1     1.33      21.0    10.1       112.6      221.4     238.6      47.6        shift
flush and counter events       in   u_slice_3  1     2.39      23.6    42.6       164.0      320.7     139.3      88.7        shift
flush and counter events       in   u_slice_4  1     0.26      0.7     0.4        18.9       237.1     222.9      59.6        shift
flush and counter events       in   u_slice_5  1     2.40      22.8    34.5       107.6      258.9     201.1      66.7        shift
flush and counter events       in   u_slice_6  1     2.37      28.5    35.4       117.9      247.2     212.8      84.1        shift
flush and counter events       in   u_slice_7  1     2.31      33.8    62.3       219.2      367.4     92.6       137.1       shift
flush and counter events       out  u_slice_0  3     2.31      34.3    60.7       107.0      323.6     111.4      98.4        func
flush and counter events       out  u_slice_1  3     2.91      18.9    28.2       65.6       248.2     186.8      61.0        func
flush and counter events       out  u_slice_2  3     2.85      23.0    27.1       75.9       128.2     306.8      40.6        func
flush and counter events       out  u_slice_3  3     2.59      34.9    63.8       108.9      334.5     100.5      155.8       func
flush and counter events       out  u_slice_4  3     1.49      10.1    7.3        38.1       184.4     250.6      49.2        func
flush and counter events       out  u_slice_5  3     2.94      39.7    75.5       122.0      281.8     153.2      116.8       func
flush and counter events       out  u_slice_6  3     5.03      31.5    70.1       96.2       247.5     187.5      96.7        func
flush and counter events       out  u_slice_7  3     2.68      27.5    47.1       87.5       288.6     146.4      156.9       func
flush and counter events       out  u_slice_0  3     2.31      34.3    60.7       107.0      323.6     111.4      98.4        shift
flush and counter events       out  u_slice_1  3     2.91      18.9    28.2       65.6       248.2     186.8      61.0        shift
flush and counter events       out  u_slice_2  3     2.85      23.0    27.1       75.9       128.2     306.8      40.6        shift
flush and counter events       out  u_slice_3  3     2.59      34.9    63.8       108.9      334.5     100.5      155.8       shift
flush and counter events       out  u_slice_4  3     1.49      10.1    7.3        38.1       184.4     250.6      49.2        shift
flush and counter events       out  u_slice_5  3     2.94      39.7    75.5       122.0      281.8     153.2      116.8       shift
flush and counter events       out  u_slice_6  3     5.03      31.5    70.1       96.2       247.5     187.5      96.7        shift
flush and counter events       out  u_slice_7  3     2.68      27.5    47.1       87.5       288.6     146.4      156.9       shift
scan                           in   u_slice_0  5     2.68      32.7    54.4       168.7      1007.8    4492.2     176.4       shift
scan                           in   u_slice_1  5     1.18      11.6    10.4       82.2       855.2     4644.8     112.6       shift
scan                           in   u_slice_2  5     2.72      12.5    19.8       96.6       1020.5    4479.5     192.5       shift
scan                           in   u_slice_3  5     3.14      35.4    56.7       174.4      1126.4    4373.6     239.8       shift
scan                           in   u_slice_4  5     1.96      14.7    16.7       97.9       832.7     4667.3     98.1        shift
scan                           in   u_slice_5  5     2.87      35.1    57.9       178.4      1019.9    4480.1     143.9       shift
scan                           in   u_slice_6  5     2.64      16.0    21.4       112.0      938.9     4561.1     167.0       shift
scan                           in   u_slice_7  5     2.64      45.4    56.1       175.0      1217.3    4282.7     259.2       shift
scan                           out  u_slice_0  4     2.40      44.5    83.6       134.0      1021.2    4478.8     216.2       shift
scan                           out  u_slice_1  4     2.17      9.1     10.7       39.3       884.5     4615.5     148.2       shift
scan                           out  u_slice_2  4     3.06      18.4    23.6       65.5       1018.8    4481.2     202.7       shift
scan                           out  u_slice_3  4     2.38      34.8    62.8       110.4      1164.7    4335.3     280.5       shift
scan                           out  u_slice_4  4     3.04      17.5    27.4       63.1       980.4     4519.6     130.5       shift
scan                           out  u_slice_5  4     3.27      33.4    60.0       105.6      1120.4    4379.6     272.5       shift
scan                           out  u_slice_6  4     2.61      13.3    16.5       51.1       1040.7    4459.3     222.0       shift
scan                           out  u_slice_7  4     3.10      46.4    86.7       146.8      1242.8    4257.2     312.4       shift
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

.. site legs table: budgets, run release-1.3 (layout of commit 9697d79)

=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
Budget                                     Late (ps)                                                      Early (ps)
-----------------------------------------  -------------------------------------------------------------  -----------------------------------------------------------
Interface                      Dir  Mode   Max   Top      At            Slice   Top margin  Slice margin  Min  Top      At            Slice  Top margin  Slice margin
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
reset from the spine pipeline  in   func   295   240.8    u_slice_7 SS  337.4   54.2        42.4          0    29.4     u_slice_4 FF  -35.6  29.4        35.6
reset from the spine pipeline  in   shift  295   240.8    u_slice_7 SS  9596.7  54.2        9301.7        0    29.4     u_slice_4 FF  -35.6  29.4        35.6
records from the crossbar      in   func   430   352.1    u_slice_7 SS  498.6   77.9        68.6          0    35.4     u_slice_2 FF  -28.7  35.4        28.7
records from the crossbar      in   shift  430   352.1    u_slice_7 SS  9757.9  77.9        9327.9        0    35.4     u_slice_2 FF  -28.7  35.4        28.7
records from the crossbar      out  func   395   274.0    u_slice_0 SS  511.4   121.0       116.4         -25  25.1     u_slice_4 FF  -83.9  50.1        58.9
records from the crossbar      out  shift  395   274.0    u_slice_0 SS  9770.7  121.0       9375.7        -25  25.1     u_slice_4 FF  -83.9  50.1        58.9
table requests                 out  func   445   373.5    u_slice_0 SS  475.0   71.5        30.0          -45  -22.2    u_slice_1 SS  -87.8  22.8        42.8
table requests                 out  shift  445   373.5    u_slice_0 SS  9734.3  71.5        9289.3        -45  -22.2    u_slice_1 SS  -87.8  22.8        42.8
table requests                 in   func   420   283.9    u_slice_0 SS  518.5   136.1       98.5          0    43.9     u_slice_1 FF  -28.2  43.9        28.2
table requests                 in   shift  420   283.9    u_slice_0 SS  9777.8  136.1       9357.8        0    43.9     u_slice_1 FF  -28.2  43.9        28.2
fill responses                 in   func   425   361.9    u_slice_0 SS  494.6   63.1        69.6          0    25.9     u_slice_2 FF  -22.9  25.9        22.9
fill responses                 in   shift  425   361.9    u_slice_0 SS  9753.9  63.1        9328.9        0    25.9     u_slice_2 FF  -22.9  25.9        22.9
class-change hints             out  func   460   389.4    u_slice_3 SS  492.5   70.6        32.5          -45  -23.1    u_slice_4 SS  -79.6  21.9        34.6
class-change hints             out  shift  460   389.4    u_slice_3 SS  9751.8  70.6        9291.8        -45  -23.1    u_slice_4 SS  -79.6  21.9        34.6
class-change hints             in   func   425   272.5    u_slice_5 SS  555.6   152.5       130.6         15   45.4     u_slice_2 FF  -11.3  30.4        26.3
class-change hints             in   shift  425   272.5    u_slice_5 SS  9815.0  152.5       9390.0        15   45.4     u_slice_2 FF  -11.3  30.4        26.3
flush and counter events       in   func   460   367.4    u_slice_7 SS  582.4   92.6        122.4         25   72.6     u_slice_2 FF  0.6    47.6        24.4
flush and counter events       in   shift  460   367.4    u_slice_7 SS  9841.7  92.6        9381.7        25   72.6     u_slice_2 FF  0.6    47.6        24.4
flush and counter events       out  func   435   334.5    u_slice_3 SS  506.1   100.5       71.1          -30  10.6     u_slice_2 FF  -87.1  40.6        57.1
flush and counter events       out  shift  435   334.5    u_slice_3 SS  9765.4  100.5       9330.4        -30  10.6     u_slice_2 FF  -87.1  40.6        57.1
scan                           in   func   330   no path                490.2   no path     160.2         0    no path                -26.7  no path     26.7
scan                           in   shift  5500  1217.3   u_slice_7 SS  9749.5  4282.7      4249.5        80   178.1    u_slice_4 FF  -26.7  98.1        106.7
scan                           out  func   330   no path                444.6   no path     114.6         -15  no path                -79.1  no path     64.1
scan                           out  shift  5500  1242.8   u_slice_7 SS  9703.9  4257.2      4203.9        65   195.5    u_slice_4 FF  -79.1  130.5       144.1
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============

What the margins show
---------------------

On the layout of release 1.3 (the top of commit ``9697d79`` with the slice
of release 1.2, run record *release-1.3*) every row of the legs and budgets
tables holds, late and early, in both modes at SS and FF, at every site.
The worst margins on the top's side are 54.2 ps late (the reset from the
spine pipeline into ``u_slice_7`` at SS) and 21.9 ps early (class-change
hints out of ``u_slice_4`` at SS); on the slice's side they are 30.0 ps
late (table requests out) and 22.9 ps early (fill responses in). The scan
pins keep over 4 ns in the shift mode.

Three sites miss the 10 ps of the clock references, so ``make site-legs``
fails on that layout: ``u_slice_3`` at +13.8 ps at FF, ``u_slice_5`` at
-10.9 ps at SS and +11.3 ps at FF, and ``u_slice_7`` at -10.5 ps at SS and
+11.6 ps at FF. Their references read 15.1, 22.2 and 22.1 ps later against
the spine's at FF than at SS, ``u_slice_0``'s 7.4 ps, and the near slices'
0.5 to 8.3 ps earlier. Delay buffers and thresholds move both corners in
about the ratio of cell delays, so no setting of a chain brings both
within 10 ps once that gap is over 20 ps. At release 1.2 only
``u_slice_3`` had such a gap (22.2 ps), and ``u_slice_5`` and
``u_slice_7`` read within 6 ps. The gap therefore moves between the far
south slices from one route of the top to the next. Three attempts were
made on the release 1.2 layout, each on its own cause (run record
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

What sets the gap of a far south slice in a given route was not found.
The budgets at those pins do not depend on the reference alone: every leg
and budget row holds with the references as measured.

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
