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

.. site legs table: pins, run release-1.4 (layout of commit e51d9f0)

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
  the flow's extraction and sign-off's on the worst paths. The south
  heads' input paths, which reach no slice pin, read up to 32.1 ps apart
  on the release 1.4 layout, over the top's route margin of 27 ps (run
  record *release-1.4*). Where the allowance leaves more, both sides
  share the rest evenly. The early budgets are split evenly between the
  top's bound and the slice's.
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
constraints (``attribution_slice_CORNER.insertion`` beside each view), on
the router's extraction of the slice; a second session tabulates it on
the open extractor's parasitics (``attribution_slice_CORNER.open_insertion``),
and the site tables measure it on the sign-off parasitics, which give the
same table. At SS it rises from 224.3 ps at an ideal edge to 232.9 ps at
50 ps of slew on sign-off's parasitics, 1.1 ps below the router's
extraction; at FF the two agree within 0.1 ps.

The top balances each slice by its mean insertion, in four steps:

1. The tree builder reads a copy of the view whose clock tree arcs carry
   the mean insertion plus 80 ps (``flow/tree_view.py``), so that every
   slice comes out early of the spine.
2. Delay buffers at each slice's pin, or at the input of a far slice's own
   clock buffer, bring it to 15 ps before the spine's mean on placement
   estimates.
3. The route stage trims each slice on the global routes in rounds, each
   slice with the delay a buffer gave it in the round before.
4. The ECO balances each slice on the open extractor that the sign-off
   runs use, in a session of that tool on the ECO's design as it stands,
   with the slice's insertion on that extractor, so that its reading is
   the site tables' own. A slice more than 6 ps off at SS or FF gets a
   full search of its chain: every threshold of its delay buffers, of its
   own clock buffer and of the tree's buffer that drives the chain alone,
   the size of one delay buffer on short nets, and one delay buffer more
   or fewer, keeping the choice whose worse offset is least. The cells on
   a far slice's long nets keep their size and place, so that their legs
   are not drawn again. The ECO balances after its reroutes of the far
   legs and once more at its end.

A threshold swap moves a reference about half as much at FF as at SS, and
a delay buffer about 0.6 times as much, while wire delay is the same at
both corners. A far slice's clock runs 160 um from the tree's leaf in the
spine to the repeater field and then 64 um to its pin, so its reference
reads later against the spine's at FF than at SS by about 0.4 of its
extra wire delay, and a site can be brought within 10 ps at both corners
only while that gap stays below 20 ps. Sign-off's extraction puts a
wire's coupling at its far end, so the far slices' clock legs are routed
at four times the spacing from the tree stage on; the router keeps no
wide rule on those layers. The table below gives each site's reference on the layout
of release 1.4 (run record *top-clock-references* gives the runs that
found these causes).

The global routes were no guide for the far slices, whose clocks reach
them through the repeater fields: their readings moved by tens of ps from
one global route to the next and to the extraction.

.. site legs table: clocks, run release-1.4 (layout of commit e51d9f0)

=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
Slice      Site                Pin SS  Slew SS  Reference SS  To top SS  Pin FF  Slew FF  Reference FF  To top FF
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
u_slice_0  0, north, far, MX   242.0   60.8     476.2         -6.1       161.3   56.6     311.5         +5.8
u_slice_1  0, north, near, MX  251.5   41.1     483.0         +0.8       155.9   22.5     303.1         -2.6
u_slice_2  0, south, near, R0  249.5   48.1     482.1         -0.1       157.4   24.8     304.8         -0.9
u_slice_3  0, south, far, R0   244.8   59.3     478.8         -3.5       158.9   50.9     308.7         +3.0
u_slice_4  1, south, near, R0  254.2   42.0     485.9         +3.6       158.8   22.9     306.1         +0.4
u_slice_5  1, south, far, R0   243.7   49.2     476.5         -5.8       161.8   44.3     311.0         +5.3
u_slice_6  2, south, near, R0  252.7   57.6     486.4         +4.2       153.5   26.5     301.0         -4.7
u_slice_7  2, south, far, R0   247.9   52.1     481.1         -1.2       160.5   43.1     309.7         +4.0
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

.. site legs table: legs, run release-1.4 (layout of commit e51d9f0)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.26      22.7    38.6       125.8      167.9     127.1      53.2        func
reset from the spine pipeline  in   u_slice_1  1     0.13      0.3     0.1        29.1       148.4     146.6      36.3        func
reset from the spine pipeline  in   u_slice_2  1     0.11      0.2     0.1        34.7       178.6     116.4      43.9        func
reset from the spine pipeline  in   u_slice_3  1     2.55      23.7    37.1       116.9      200.6     94.4       68.2        func
reset from the spine pipeline  in   u_slice_4  1     0.26      0.8     0.4        29.2       143.6     151.4      30.8        func
reset from the spine pipeline  in   u_slice_5  1     2.76      37.1    60.4       183.7      195.7     99.3       79.0        func
reset from the spine pipeline  in   u_slice_6  1     0.13      0.5     0.2        26.2       136.5     158.5      34.0        func
reset from the spine pipeline  in   u_slice_7  1     2.32      22.9    35.3       109.8      156.8     138.2      55.1        func
reset from the spine pipeline  in   u_slice_0  1     2.26      22.7    38.6       125.8      167.9     127.1      53.2        shift
reset from the spine pipeline  in   u_slice_1  1     0.13      0.3     0.1        29.1       148.4     146.6      36.3        shift
reset from the spine pipeline  in   u_slice_2  1     0.11      0.2     0.1        34.7       178.6     116.4      43.9        shift
reset from the spine pipeline  in   u_slice_3  1     2.55      23.7    37.1       116.9      200.6     94.4       68.2        shift
reset from the spine pipeline  in   u_slice_4  1     0.26      0.8     0.4        29.2       143.6     151.4      30.8        shift
reset from the spine pipeline  in   u_slice_5  1     2.76      37.1    60.4       183.7      195.7     99.3       79.0        shift
reset from the spine pipeline  in   u_slice_6  1     0.13      0.5     0.2        26.2       136.5     158.5      34.0        shift
reset from the spine pipeline  in   u_slice_7  1     2.32      22.9    35.3       109.8      156.8     138.2      55.1        shift
records from the crossbar      in   u_slice_0  43    2.39      44.6    83.8       261.8      326.1     103.9      70.1        func
records from the crossbar      in   u_slice_1  43    1.72      9.4     9.7        96.0       240.9     189.1      45.7        func
records from the crossbar      in   u_slice_2  43    1.07      4.5     3.4        88.2       214.2     215.8      34.4        func
records from the crossbar      in   u_slice_3  43    2.48      45.0    79.1       250.1      309.3     120.7      75.8        func
records from the crossbar      in   u_slice_4  43    1.51      9.0     8.4        109.4      220.0     210.0      34.4        func
records from the crossbar      in   u_slice_5  43    2.39      34.1    61.3       194.9      309.5     120.5      66.7        func
records from the crossbar      in   u_slice_6  43    3.29      18.5    24.2       111.7      312.4     117.6      79.7        func
records from the crossbar      in   u_slice_7  43    2.77      46.6    77.8       238.1      349.9     80.1       90.9        func
records from the crossbar      in   u_slice_0  43    2.39      44.6    83.8       261.8      326.1     103.9      70.1        shift
records from the crossbar      in   u_slice_1  43    1.72      9.4     9.7        96.0       240.9     189.1      45.7        shift
records from the crossbar      in   u_slice_2  43    1.07      4.5     3.4        88.2       214.2     215.8      34.4        shift
records from the crossbar      in   u_slice_3  43    2.48      45.0    79.1       250.1      309.3     120.7      75.8        shift
records from the crossbar      in   u_slice_4  43    1.51      9.0     8.4        109.4      220.0     210.0      34.4        shift
records from the crossbar      in   u_slice_5  43    2.39      34.1    61.3       194.9      309.5     120.5      66.7        shift
records from the crossbar      in   u_slice_6  43    3.29      18.5    24.2       111.7      312.4     117.6      79.7        shift
records from the crossbar      in   u_slice_7  43    2.77      46.6    77.8       238.1      349.9     80.1       90.9        shift
records from the crossbar      out  u_slice_0  1     2.47      33.2    58.2       98.0       242.8     152.2      131.6       func
records from the crossbar      out  u_slice_1  1     2.38      10.0    11.2       37.3       236.3     158.7      91.5        func
records from the crossbar      out  u_slice_2  1     2.75      19.3    22.7       61.4       217.7     177.3      100.3       func
records from the crossbar      out  u_slice_3  1     2.29      33.7    62.4       100.3      255.7     139.3      133.0       func
records from the crossbar      out  u_slice_4  1     0.87      9.7     5.2        35.5       157.9     237.1      51.6        func
records from the crossbar      out  u_slice_5  1     2.34      31.2    54.1       93.1       243.5     151.5      125.0       func
records from the crossbar      out  u_slice_6  1     3.98      27.6    55.2       82.7       183.3     211.7      83.4        func
records from the crossbar      out  u_slice_7  1     2.37      33.0    58.3       97.6       298.4     96.6       157.7       func
records from the crossbar      out  u_slice_0  1     2.47      33.2    58.2       98.0       242.8     152.2      131.6       shift
records from the crossbar      out  u_slice_1  1     2.38      10.0    11.2       37.3       236.3     158.7      91.5        shift
records from the crossbar      out  u_slice_2  1     2.75      19.3    22.7       61.4       217.7     177.3      100.3       shift
records from the crossbar      out  u_slice_3  1     2.29      33.7    62.4       100.3      255.7     139.3      133.0       shift
records from the crossbar      out  u_slice_4  1     0.87      9.7     5.2        35.5       157.9     237.1      51.6        shift
records from the crossbar      out  u_slice_5  1     2.34      31.2    54.1       93.1       243.5     151.5      125.0       shift
records from the crossbar      out  u_slice_6  1     3.98      27.6    55.2       82.7       183.3     211.7      83.4        shift
records from the crossbar      out  u_slice_7  1     2.37      33.0    58.3       97.6       298.4     96.6       157.7       shift
table requests                 out  u_slice_0  296   4.07      48.0    87.2       114.5      372.6     72.4       84.4        func
table requests                 out  u_slice_1  296   4.97      27.8    54.5       80.0       322.5     122.5      27.4        func
table requests                 out  u_slice_2  296   3.62      18.6    33.4       70.1       306.3     138.7      37.9        func
table requests                 out  u_slice_3  296   3.76      46.8    91.9       141.9      326.1     118.9      70.7        func
table requests                 out  u_slice_4  296   1.08      6.0     3.5        30.3       238.1     206.9      47.9        func
table requests                 out  u_slice_5  296   3.84      48.3    89.0       138.6      276.2     168.8      76.6        func
table requests                 out  u_slice_6  296   1.24      6.9     7.1        33.4       278.9     166.1      46.8        func
table requests                 out  u_slice_7  296   4.11      47.4    91.1       139.5      360.0     85.0       65.6        func
table requests                 out  u_slice_0  296   4.07      48.0    87.2       114.5      372.6     72.4       84.4        shift
table requests                 out  u_slice_1  296   4.97      27.8    54.5       80.0       322.5     122.5      27.4        shift
table requests                 out  u_slice_2  296   3.62      18.6    33.4       70.1       306.3     138.7      37.9        shift
table requests                 out  u_slice_3  296   3.76      46.8    91.9       141.9      326.1     118.9      70.7        shift
table requests                 out  u_slice_4  296   1.08      6.0     3.5        30.3       238.1     206.9      47.9        shift
table requests                 out  u_slice_5  296   3.84      48.3    89.0       138.6      276.2     168.8      76.6        shift
table requests                 out  u_slice_6  296   1.24      6.9     7.1        33.4       278.9     166.1      46.8        shift
table requests                 out  u_slice_7  296   4.11      47.4    91.1       139.5      360.0     85.0       65.6        shift
table requests                 in   u_slice_0  1     2.30      31.8    46.3       143.0      283.9     136.1      100.3       func
table requests                 in   u_slice_1  1     1.31      6.8     6.8        92.5       184.8     235.2      48.2        func
table requests                 in   u_slice_2  1     1.06      4.8     3.8        79.5       197.6     222.4      53.7        func
table requests                 in   u_slice_3  1     2.24      22.3    37.6       121.9      252.5     167.5      86.2        func
table requests                 in   u_slice_4  1     0.13      0.3     0.1        14.9       191.4     228.6      45.4        func
table requests                 in   u_slice_5  1     2.53      24.9    32.6       113.4      239.3     180.7      71.8        func
table requests                 in   u_slice_6  1     0.62      3.6     2.1        62.5       177.1     242.9      48.6        func
table requests                 in   u_slice_7  1     2.24      19.7    28.8       103.2      253.8     166.2      79.6        func
table requests                 in   u_slice_0  1     2.30      31.8    46.3       143.0      283.9     136.1      100.3       shift
table requests                 in   u_slice_1  1     1.31      6.8     6.8        92.5       184.8     235.2      48.2        shift
table requests                 in   u_slice_2  1     1.06      4.8     3.8        79.5       197.6     222.4      53.7        shift
table requests                 in   u_slice_3  1     2.24      22.3    37.6       121.9      252.5     167.5      86.2        shift
table requests                 in   u_slice_4  1     0.13      0.3     0.1        14.9       191.4     228.6      45.4        shift
table requests                 in   u_slice_5  1     2.53      24.9    32.6       113.4      239.3     180.7      71.8        shift
table requests                 in   u_slice_6  1     0.62      3.6     2.1        62.5       177.1     242.9      48.6        shift
table requests                 in   u_slice_7  1     2.24      19.7    28.8       103.2      253.8     166.2      79.6        shift
fill responses                 in   u_slice_0  262   3.36      46.0    82.4       258.1      357.9     67.1       76.1        func
fill responses                 in   u_slice_1  262   3.08      30.0    44.6       147.4      284.2     140.8      41.7        func
fill responses                 in   u_slice_2  262   2.58      30.0    32.1       121.3      255.6     169.4      26.1        func
fill responses                 in   u_slice_3  262   3.59      45.7    83.4       260.6      338.5     86.5       71.1        func
fill responses                 in   u_slice_4  262   1.27      7.9     7.4        75.7       233.0     192.0      28.1        func
fill responses                 in   u_slice_5  262   4.15      47.0    84.8       265.0      306.4     118.6      57.5        func
fill responses                 in   u_slice_6  262   3.12      20.0    29.1       143.2      277.8     147.2      33.3        func
fill responses                 in   u_slice_7  262   3.84      45.8    83.1       255.6      342.9     82.1       70.1        func
fill responses                 in   u_slice_0  262   3.36      46.0    82.4       258.1      357.9     67.1       76.1        shift
fill responses                 in   u_slice_1  262   3.08      30.0    44.6       147.4      284.2     140.8      41.7        shift
fill responses                 in   u_slice_2  262   2.58      30.0    32.1       121.3      255.6     169.4      26.1        shift
fill responses                 in   u_slice_3  262   3.59      45.7    83.4       260.6      338.5     86.5       71.1        shift
fill responses                 in   u_slice_4  262   1.27      7.9     7.4        75.7       233.0     192.0      28.1        shift
fill responses                 in   u_slice_5  262   4.15      47.0    84.8       265.0      306.4     118.6      57.5        shift
fill responses                 in   u_slice_6  262   3.12      20.0    29.1       143.2      277.8     147.2      33.3        shift
fill responses                 in   u_slice_7  262   3.84      45.8    83.1       255.6      342.9     82.1       70.1        shift
class-change hints             out  u_slice_0  65    3.11      46.0    86.5       142.8      373.1     86.9       88.9        func
class-change hints             out  u_slice_1  65    3.11      19.2    23.9       68.0       346.3     113.7      25.8        func
class-change hints             out  u_slice_2  65    6.10      29.6    71.9       94.8       297.2     162.8      48.0        func
class-change hints             out  u_slice_3  65    3.10      45.6    86.5       140.5      412.1     47.9       119.5       func
class-change hints             out  u_slice_4  65    3.97      22.3    40.4       71.9       329.1     130.9      27.5        func
class-change hints             out  u_slice_5  65    3.29      46.9    85.6       143.9      346.7     113.3      110.8       func
class-change hints             out  u_slice_6  65    5.59      34.2    99.1       111.3      354.6     105.4      51.3        func
class-change hints             out  u_slice_7  65    3.92      45.1    85.4       142.1      396.2     63.8       127.8       func
class-change hints             out  u_slice_0  65    3.11      46.0    86.5       142.8      373.1     86.9       88.9        shift
class-change hints             out  u_slice_1  65    3.11      19.2    23.9       68.0       346.3     113.7      25.8        shift
class-change hints             out  u_slice_2  65    6.10      29.6    71.9       94.8       297.2     162.8      48.0        shift
class-change hints             out  u_slice_3  65    3.10      45.6    86.5       140.5      412.1     47.9       119.5       shift
class-change hints             out  u_slice_4  65    3.97      22.3    40.4       71.9       329.1     130.9      27.5        shift
class-change hints             out  u_slice_5  65    3.29      46.9    85.6       143.9      346.7     113.3      110.8       shift
class-change hints             out  u_slice_6  65    5.59      34.2    99.1       111.3      354.6     105.4      51.3        shift
class-change hints             out  u_slice_7  65    3.92      45.1    85.4       142.1      396.2     63.8       127.8       shift
class-change hints             in   u_slice_0  1     2.63      24.8    40.9       135.1      286.5     138.5      88.7        func
class-change hints             in   u_slice_1  1     1.31      6.1     5.6        44.2       188.2     236.8      33.7        func
class-change hints             in   u_slice_2  1     1.08      4.3     3.3        48.7       179.8     245.2      28.5        func
class-change hints             in   u_slice_3  1     2.95      39.4    68.2       207.9      345.4     79.6       124.9       func
class-change hints             in   u_slice_4  1     1.03      8.9     5.8        82.1       259.4     165.6      57.2        func
class-change hints             in   u_slice_5  1     2.73      39.0    66.5       203.8      290.7     134.3      95.3        func
class-change hints             in   u_slice_6  1     1.24      10.0    8.8        69.5       274.9     150.1      79.5        func
class-change hints             in   u_slice_7  1     2.34      31.9    49.0       156.0      312.6     112.4      111.1       func
class-change hints             in   u_slice_0  1     2.63      24.8    40.9       135.1      286.5     138.5      88.7        shift
class-change hints             in   u_slice_1  1     1.31      6.1     5.6        44.2       188.2     236.8      33.7        shift
class-change hints             in   u_slice_2  1     1.08      4.3     3.3        48.7       179.8     245.2      28.5        shift
class-change hints             in   u_slice_3  1     2.95      39.4    68.2       207.9      345.4     79.6       124.9       shift
class-change hints             in   u_slice_4  1     1.03      8.9     5.8        82.1       259.4     165.6      57.2        shift
class-change hints             in   u_slice_5  1     2.73      39.0    66.5       203.8      290.7     134.3      95.3        shift
class-change hints             in   u_slice_6  1     1.24      10.0    8.8        69.5       274.9     150.1      79.5        shift
class-change hints             in   u_slice_7  1     2.34      31.9    49.0       156.0      312.6     112.4      111.1       shift
flush and counter events       in   u_slice_0  1     2.98      29.4    49.8       154.0      330.6     129.4      106.0       func
flush and counter events       in   u_slice_1  1     1.44      12.5    12.0       88.6       238.8     221.2      54.5        func
flush and counter events       in   u_slice_2  1     3.08      12.5    26.6       98.3       226.6     233.4      55.3        func
flush and counter events       in   u_slice_3  1     2.52      46.0    77.2       236.1      333.1     126.9      131.9       func
flush and counter events       in   u_slice_4  1     0.15      18.7    1.8        57.4       198.2     261.8      39.6        func
flush and counter events       in   u_slice_5  1     2.43      22.0    30.5       95.9       275.2     184.8      80.0        func
flush and counter events       in   u_slice_6  1     1.37      14.7    14.1       81.8       278.4     181.6      94.5        func
flush and counter events       in   u_slice_7  1     2.30      22.8    34.0       105.7      345.5     114.5      128.3       func
flush and counter events       in   u_slice_0  1     2.98      29.4    49.8       154.0      330.6     129.4      106.0       shift
flush and counter events       in   u_slice_1  1     1.44      12.5    12.0       88.6       238.8     221.2      54.5        shift
flush and counter events       in   u_slice_2  1     3.08      12.5    26.6       98.3       226.6     233.4      55.3        shift
flush and counter events       in   u_slice_3  1     2.52      46.0    77.2       236.1      333.1     126.9      131.9       shift
flush and counter events       in   u_slice_4  1     0.15      18.7    1.8        57.4       198.2     261.8      39.6        shift
flush and counter events       in   u_slice_5  1     2.43      22.0    30.5       95.9       275.2     184.8      80.0        shift
flush and counter events       in   u_slice_6  1     1.37      14.7    14.1       81.8       278.4     181.6      94.5        shift
flush and counter events       in   u_slice_7  1     2.30      22.8    34.0       105.7      345.5     114.5      128.3       shift
flush and counter events       out  u_slice_0  3     2.46      34.3    60.7       107.2      240.2     194.8      99.3        func
flush and counter events       out  u_slice_1  3     3.13      17.6    24.0       61.6       251.1     183.9      56.8        func
flush and counter events       out  u_slice_2  3     3.13      20.8    28.5       70.7       213.9     221.1      74.7        func
flush and counter events       out  u_slice_3  3     2.61      44.7    83.7       137.8      345.4     89.6       123.8       func
flush and counter events       out  u_slice_4  3     1.43      10.3    8.0        38.3       172.3     262.7      54.5        func
flush and counter events       out  u_slice_5  3     2.59      36.1    65.3       112.2      279.1     155.9      113.7       func
flush and counter events       out  u_slice_6  3     5.39      30.1    69.0       93.9       239.2     195.8      87.7        func
flush and counter events       out  u_slice_7  3     2.78      36.9    65.2       113.4      323.3     111.7      167.6       func
flush and counter events       out  u_slice_0  3     2.46      34.3    60.7       107.2      240.2     194.8      99.3        shift
flush and counter events       out  u_slice_1  3     3.13      17.6    24.0       61.6       251.1     183.9      56.8        shift
flush and counter events       out  u_slice_2  3     3.13      20.8    28.5       70.7       213.9     221.1      74.7        shift
flush and counter events       out  u_slice_3  3     2.61      44.7    83.7       137.8      345.4     89.6       123.8       shift
flush and counter events       out  u_slice_4  3     1.43      10.3    8.0        38.3       172.3     262.7      54.5        shift
flush and counter events       out  u_slice_5  3     2.59      36.1    65.3       112.2      279.1     155.9      113.7       shift
flush and counter events       out  u_slice_6  3     5.39      30.1    69.0       93.9       239.2     195.8      87.7        shift
flush and counter events       out  u_slice_7  3     2.78      36.9    65.2       113.4      323.3     111.7      167.6       shift
scan                           in   u_slice_0  5     2.64      34.2    58.1       180.5      960.5     4539.5     165.1       shift
scan                           in   u_slice_1  5     1.46      11.6    9.7        77.5       876.8     4623.2     104.8       shift
scan                           in   u_slice_2  5     2.79      13.8    20.7       103.9      1011.2    4488.8     180.5       shift
scan                           in   u_slice_3  5     3.29      36.1    56.3       172.7      1112.5    4387.5     237.9       shift
scan                           in   u_slice_4  5     2.84      12.6    20.6       97.9       843.4     4656.6     96.3        shift
scan                           in   u_slice_5  5     2.83      38.0    64.5       198.2      1079.7    4420.3     169.6       shift
scan                           in   u_slice_6  5     3.09      15.0    24.1       114.4      956.3     4543.7     180.6       shift
scan                           in   u_slice_7  5     2.47      35.4    57.0       176.6      1204.6    4295.4     261.4       shift
scan                           out  u_slice_0  4     2.36      33.7    61.4       110.5      1043.9    4456.1     224.5       shift
scan                           out  u_slice_1  4     2.06      9.0     9.7        39.3       864.5     4635.5     130.8       shift
scan                           out  u_slice_2  4     3.25      17.3    24.6       61.9       990.2     4509.8     233.2       shift
scan                           out  u_slice_3  4     2.41      31.8    58.1       104.0      1207.8    4292.2     282.7       shift
scan                           out  u_slice_4  4     3.15      18.3    24.5       62.2       976.5     4523.5     127.5       shift
scan                           out  u_slice_5  4     4.02      41.6    88.0       127.6      1164.4    4335.6     261.5       shift
scan                           out  u_slice_6  4     2.34      15.4    13.3       55.5       1061.9    4438.1     209.7       shift
scan                           out  u_slice_7  4     2.59      34.8    62.5       110.9      1355.5    4144.5     327.4       shift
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

.. site legs table: budgets, run release-1.4 (layout of commit e51d9f0)

=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
Budget                                     Late (ps)                                                      Early (ps)
-----------------------------------------  -------------------------------------------------------------  -----------------------------------------------------------
Interface                      Dir  Mode   Max   Top      At            Slice   Top margin  Slice margin  Min  Top      At            Slice  Top margin  Slice margin
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============
reset from the spine pipeline  in   func   295   200.6    u_slice_3 SS  337.4   94.4        42.4          0    30.8     u_slice_4 FF  -35.6  30.8        35.6
reset from the spine pipeline  in   shift  295   200.6    u_slice_3 SS  9596.7  94.4        9301.7        0    30.8     u_slice_4 FF  -35.6  30.8        35.6
records from the crossbar      in   func   430   349.9    u_slice_7 SS  498.6   80.1        68.6          0    34.4     u_slice_4 FF  -28.7  34.4        28.7
records from the crossbar      in   shift  430   349.9    u_slice_7 SS  9757.9  80.1        9327.9        0    34.4     u_slice_4 FF  -28.7  34.4        28.7
records from the crossbar      out  func   395   298.4    u_slice_7 SS  511.4   96.6        116.4         -25  26.6     u_slice_4 FF  -83.9  51.6        58.9
records from the crossbar      out  shift  395   298.4    u_slice_7 SS  9770.7  96.6        9375.7        -25  26.6     u_slice_4 FF  -83.9  51.6        58.9
table requests                 out  func   445   372.6    u_slice_0 SS  475.0   72.4        30.0          -45  -17.6    u_slice_1 SS  -87.8  27.4        42.8
table requests                 out  shift  445   372.6    u_slice_0 SS  9734.3  72.4        9289.3        -45  -17.6    u_slice_1 SS  -87.8  27.4        42.8
table requests                 in   func   420   283.9    u_slice_0 SS  518.5   136.1       98.5          0    45.4     u_slice_4 FF  -28.2  45.4        28.2
table requests                 in   shift  420   283.9    u_slice_0 SS  9777.8  136.1       9357.8        0    45.4     u_slice_4 FF  -28.2  45.4        28.2
fill responses                 in   func   425   357.9    u_slice_0 SS  494.6   67.1        69.6          0    26.1     u_slice_2 FF  -22.9  26.1        22.9
fill responses                 in   shift  425   357.9    u_slice_0 SS  9753.9  67.1        9328.9        0    26.1     u_slice_2 FF  -22.9  26.1        22.9
class-change hints             out  func   460   412.1    u_slice_3 SS  492.5   47.9        32.5          -45  -19.2    u_slice_1 SS  -79.6  25.8        34.6
class-change hints             out  shift  460   412.1    u_slice_3 SS  9751.8  47.9        9291.8        -45  -19.2    u_slice_1 SS  -79.6  25.8        34.6
class-change hints             in   func   425   345.4    u_slice_3 SS  555.6   79.6        130.6         15   43.5     u_slice_2 FF  -11.3  28.5        26.3
class-change hints             in   shift  425   345.4    u_slice_3 SS  9815.0  79.6        9390.0        15   43.5     u_slice_2 FF  -11.3  28.5        26.3
flush and counter events       in   func   460   345.5    u_slice_7 SS  582.4   114.5       122.4         25   64.6     u_slice_4 FF  0.6    39.6        24.4
flush and counter events       in   shift  460   345.5    u_slice_7 SS  9841.7  114.5       9381.7        25   64.6     u_slice_4 FF  0.6    39.6        24.4
flush and counter events       out  func   435   345.4    u_slice_3 SS  506.1   89.6        71.1          -30  24.5     u_slice_4 FF  -87.1  54.5        57.1
flush and counter events       out  shift  435   345.4    u_slice_3 SS  9765.4  89.6        9330.4        -30  24.5     u_slice_4 FF  -87.1  54.5        57.1
scan                           in   func   330   no path                490.2   no path     160.2         0    no path                -26.7  no path     26.7
scan                           in   shift  5500  1204.6   u_slice_7 SS  9749.5  4295.4      4249.5        80   176.3    u_slice_4 FF  -26.7  96.3        106.7
scan                           out  func   330   no path                444.6   no path     114.6         -15  no path                -79.1  no path     64.1
scan                           out  shift  5500  1355.5   u_slice_7 SS  9703.9  4144.5      4203.9        65   192.5    u_slice_4 FF  -79.1  127.5       144.1
=============================  ===  =====  ====  =======  ============  ======  ==========  ============  ===  =======  ============  =====  ==========  ============

What the margins show
---------------------

On the layout of release 1.4 (the top of commit ``5364a07`` with the slice
of release 1.2, run record *release-1.4*) every row of the legs and budgets
tables holds, late and early, in both modes at SS and FF, at every site,
and every site's reference lies within 6.1 ps of the spine's mean at SS
and FF, so ``make site-legs`` passes. The worst margins on the top's side
are 47.9 ps late (class-change hints out of ``u_slice_3`` at SS) and 25.8
ps early (class-change hints out of ``u_slice_1`` at SS); on the slice's
side they are 30.0 ps late (table requests out) and 22.9 ps early (fill
responses in). The scan pins keep over 4 ns in the shift mode.

The far south slices' references read 5.2 to 11.1 ps later against the
spine's at FF than at SS, ``u_slice_0``'s 11.9 ps, and the near slices'
0.8 to 8.9 ps earlier. The budgets at the pins do not depend on the
reference alone: every leg and budget row holds with the references as
measured.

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
