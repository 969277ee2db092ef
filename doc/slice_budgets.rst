Slice port budgets
==================

The attribution slice is hardened once and placed at eight sites of the
top, so one set of port budgets must hold at every site. Every slice input
is captured in a register behind its pin, and every output leaves from a
register, except the fan-out of ``rst`` and the scan ports. A budget
therefore splits the 740.7 ps period between the top's leg, from its
register to the slice pin or from the pin to its register, and the slice's
own path between the pin and its register. The budgets stand in
``constraints/attribution_slice/boundary.sdc``, which both modes read, and
every delay counts from the mean clock arrival at the slice's registers.

Pins and budgets
----------------

The pins are on the slice's north edge, on M3 and M5. They are grouped by
interface as the constraints group them. The maximum and minimum delays
are input delays for inputs and output delays for outputs.

.. site legs table: pins, run top-far-legs, fifth attempt (layout of eff714e)

=============================  ===  =================================================================  ====  ========  ========
Interface                      Dir  Ports                                                              Pins  Max (ps)  Min (ps)
=============================  ===  =================================================================  ====  ========  ========
reset from the spine pipeline  in   rst                                                                1     330       0
records from the crossbar      in   rec_valid rec_data[*]                                              43    330       0
records from the crossbar      out  rec_credit                                                         1     330       -15
table requests                 out  req_valid req_write req_line[*] req_index[*] req_beat req_data[*]  296   330       -15
table requests                 in   req_credit                                                         1     330       0
fill responses                 in   rsp_valid rsp_index[*] rsp_beat rsp_data[*]                        262   330       0
class-change hints             out  hint_valid hint_data[*]                                            65    330       -15
class-change hints             in   hint_credit                                                        1     330       0
flush and counter events       in   flush_start                                                        1     330       0
flush and counter events       out  flush_done event_miss event_writeback                              3     330       -15
scan                           in   scan_en scan_in[*]                                                 5     330       0
scan                           out  scan_out[*]                                                        4     330       -15
=============================  ===  =================================================================  ====  ========  ========

In the shift mode the same delays stand against a 10 ns clock, and
``scan_en`` is held at 1. The timing views are written without the port
drivers of the constraints, because a driver on the clock port would be
counted into every arc of the view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setting in the constraints
     - Reason
   * - ``clk``
     - driver BUFx8_ASAP7_75t_R
     - a leaf of the top's tree; as built the slice pins are driven by
       BUFx4, BUFx12 and BUFx16f buffers, and the clock reference below is
       taken at the slew that they give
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

The budgets were set in the plan from the far site, before any top layout
existed. A far slice stands behind its near partner and is reached on M7
over it. The channels hold no cells, so the far leg has no repeater between
the spine and the pin. With the platform's M7 values (12.5 Ohm/um and
0.147 fF/um) and 0.38 RC for the delay of a distributed line, the leg
compares as follows.

.. list-table::
   :header-rows: 1

   * - Far leg
     - Length (um)
     - R (kOhm)
     - C (fF)
     - Delay (ps)
   * - planned slice, 96 x 126 um
     - 250
     - 3.1
     - 37
     - 44
   * - slice at RTL freeze, 118.368 x 154.710 um
     - 288
     - 3.6
     - 42
     - 58
   * - routed top, worst leg at any site (table below)
     -
     - 6.4
     - 54.7
     - 131.0

The frozen length is the plan's 54 um across the spine, one 10 um channel,
59.2 um along the pin edge (half the slice width), 154.7 um over the near
slice and another channel. The routed figures come from the top's extracted
parasitics. Their C includes the coupling to the neighbouring legs, and their
delay is the timer's at SS.

For an input, the plan counted the top's part at the far site as the clock
to output of a DFFHQNx1 spine register (68 ps), a BUFx8 driving the leg
(69 ps) and the wire (44 ps), 190 ps in all, from the slow Liberty with the
5% late derate. For an output it counted the wire and the setup of the
spine register (40 ps), 88 ps. A budget of 330 ps was chosen for both, which
left over 100 ps for the top's placement, since the spine registers were
not placed yet. The slice then has 740.7 ps less 330 ps and the 22 ps of
setup uncertainty, 388.7 ps, for its path between pin and register.

The early budgets follow from the spine registers. The fastest of them (an
SLVT DFFHQNx1 at FF) reaches a slice pin no sooner than 21 ps after its
clock, so a minimum input delay of 0 keeps the slice's hold repair on the
safe side. The minimum output delay of -15 ps is the hold requirement of a
spine register at SS, with no credit for the wire, so the slice holds its
outputs for 15 ps after the mean clock arrival. The uncertainty is charged
to the slice's side of each budget, at 22 ps for setup and 8 ps for hold.

The ``rst`` input has the same budget, and its fan-out tree inside the
slice must fit in what is left.

Clock reference at each site
----------------------------

A budget counts from the mean clock arrival at the slice's registers, so
each site needs that arrival as the top delivers it. It is the clock at the
slice's pin plus the slice's mean insertion delay behind the pin. The
insertion is measured on the slice's routed database without the clock
driver of the constraints, for a range of slews at the pin, and it is
taken at the slew that the pin sees at the top. It rises from 221.6 ps at
an ideal edge to 230.8 ps at 50 ps of slew (SS). The tables below were
made without a flat timing run of the same layout, so they have no column
Flat; on the layout of ``fa5a46f`` the flat mean over the slice's registers
agreed with the reference within 3.3 ps (run record *flat-timing*).

.. site legs table: clocks, run top-far-legs, fifth attempt (layout of eff714e)

=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
Slice      Site                Pin SS  Slew SS  Reference SS  To top SS  Pin FF  Slew FF  Reference FF  To top FF
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
u_slice_0  0, north, far, MX   191.1   47.7     424.4         -8.5       133.1   42.9     282.5         +3.1
u_slice_1  0, north, near, MX  220.3   36.7     451.8         +19.0      141.3   20.3     288.6         +9.1
u_slice_2  0, south, near, R0  200.5   36.4     432.0         -0.8       134.1   20.1     281.3         +1.9
u_slice_3  0, south, far, R0   202.6   53.0     436.7         +3.8       144.9   47.2     294.7         +15.2
u_slice_4  1, south, near, R0  206.7   36.5     438.3         +5.4       135.2   20.0     282.4         +3.0
u_slice_5  1, south, far, R0   186.0   52.6     420.0         -12.9      130.4   47.0     280.2         +0.7
u_slice_6  2, south, near, R0  214.5   23.4     444.0         +11.2      142.7   13.9     289.1         +9.7
u_slice_7  2, south, far, R0   180.8   46.6     413.9         -18.9      125.6   40.8     274.8         -4.6
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========

Site gives the column, the side of the spine, the tier and the orientation.
Pin is the clock arrival at the slice's clock pin, midway between early and
late, Slew is the slew there, and Reference is the mean arrival at the
slice's registers. To top is the
reference less the mean clock arrival at the spine's own registers. Note that
the near slices see their clock between 0.8 ps before and 19.0 ps after the
spine registers at SS, and the far slices between 18.9 ps before and 3.8 ps
after them; at FF the spread is from 4.6 ps before to 15.2 ps after. The
top's tree balances each slice by the insertion delay of the slice's timing
view, which is that of its latest register and not the mean, so the
references spread around the spine's by up to 38 ps. A slice that sees its
clock early loses the offset from every input budget at the top and adds it
to the hold requirement of every output, and a late one the other way.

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
for an output the minimum output delay's 15 ps less the time after the
reference that the spine register needs the data held, the worse of SS and FF.
R is the resistance from the driver to the pin, or from an output pin to its
farthest load, and C the net's whole capacitance, both from the extracted
parasitics. Each row gives the worst pin of its interface, direction and
slice.

.. site legs table: legs, run top-far-legs, fifth attempt (layout of eff714e)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.29      44.6    77.4       236.6      254.0     76.0       101.0       func
reset from the spine pipeline  in   u_slice_1  1     0.19      0.5     0.6        57.0       153.4     176.6      29.6        func
reset from the spine pipeline  in   u_slice_2  1     0.12      0.3     0.3        55.7       187.7     142.3      42.9        func
reset from the spine pipeline  in   u_slice_3  1     2.96      29.7    52.3       160.4      214.7     115.3      70.7        func
reset from the spine pipeline  in   u_slice_4  1     0.25      0.9     0.8        56.8       160.2     169.8      33.7        func
reset from the spine pipeline  in   u_slice_5  1     2.86      25.1    43.8       135.1      228.5     101.5      84.9        func
reset from the spine pipeline  in   u_slice_6  1     0.17      0.6     0.5        71.9       216.4     113.6      52.7        func
reset from the spine pipeline  in   u_slice_7  1     2.54      36.7    64.3       197.2      242.3     87.7       101.5       func
records from the crossbar      in   u_slice_0  43    2.59      47.5    81.4       252.8      363.0     -33.0      73.4        func
records from the crossbar      in   u_slice_1  43    1.50      9.9     7.0        94.5       217.1     112.9      27.2        func
records from the crossbar      in   u_slice_2  43    1.18      10.8    10.4       101.8      225.4     104.6      28.0        func
records from the crossbar      in   u_slice_3  43    2.51      35.8    60.6       189.8      329.4     0.6        68.0        func
records from the crossbar      in   u_slice_4  43    1.28      10.7    9.6        99.2       221.2     108.8      33.7        func
records from the crossbar      in   u_slice_5  43    2.60      35.1    60.7       193.8      322.1     7.9        75.1        func
records from the crossbar      in   u_slice_6  43    2.92      14.2    19.5       96.4       353.9     -23.9      60.0        func
records from the crossbar      in   u_slice_7  43    2.78      46.4    77.1       236.5      390.4     -60.4      88.9        func
records from the crossbar      out  u_slice_0  1     2.34      35.5    63.2       104.4      275.2     54.8       144.9       func
records from the crossbar      out  u_slice_1  1     1.62      15.1    10.6       50.8       122.8     207.2      36.0        func
records from the crossbar      out  u_slice_2  1     1.80      19.3    18.2       63.6       110.6     219.4      53.3        func
records from the crossbar      out  u_slice_3  1     2.30      31.9    56.5       94.8       286.2     43.8       148.3       func
records from the crossbar      out  u_slice_4  1     1.16      12.4    7.7        42.8       91.8      238.2      31.0        func
records from the crossbar      out  u_slice_5  1     2.30      46.0    85.8       133.4      301.9     28.1       153.3       func
records from the crossbar      out  u_slice_6  1     1.18      12.0    7.9        42.3       219.1     110.9      83.2        func
records from the crossbar      out  u_slice_7  1     2.35      21.6    30.1       67.8       310.1     19.9       152.9       func
table requests                 out  u_slice_0  296   3.23      48.7    90.6       148.0      406.9     -76.9      59.4        func
table requests                 out  u_slice_1  296   4.09      29.4    43.3       96.8       340.7     -10.7      0.5         func
table requests                 out  u_slice_2  296   3.40      20.0    26.0       75.8       259.5     70.5       -9.0        func
table requests                 out  u_slice_3  296   3.38      46.9    88.4       143.8      370.6     -40.6      49.9        func
table requests                 out  u_slice_4  296   1.20      7.1     5.8        37.2       255.8     74.2       -5.6        func
table requests                 out  u_slice_5  296   3.27      47.9    93.4       153.8      393.9     -63.9      35.7        func
table requests                 out  u_slice_6  296   1.84      11.3    12.4       47.5       352.9     -22.9      -8.4        func
table requests                 out  u_slice_7  296   4.37      46.4    90.1       165.6      353.0     -23.0      27.5        func
table requests                 in   u_slice_0  1     2.29      31.1    51.6       167.2      267.4     62.6       92.2        func
table requests                 in   u_slice_1  1     0.55      2.2     1.0        57.9       161.3     168.7      32.7        func
table requests                 in   u_slice_2  1     0.47      1.6     0.7        56.5       202.5     127.5      47.3        func
table requests                 in   u_slice_3  1     2.31      44.8    74.0       226.4      333.1     -3.1       123.7       func
table requests                 in   u_slice_4  1     0.76      3.4     1.9        73.0       187.9     142.1      44.4        func
table requests                 in   u_slice_5  1     2.39      33.0    55.3       174.4      286.5     43.5       102.8       func
table requests                 in   u_slice_6  1     0.51      3.2     1.4        68.0       160.4     169.6      33.1        func
table requests                 in   u_slice_7  1     2.27      43.6    75.4       235.1      312.2     17.8       127.5       func
fill responses                 in   u_slice_0  262   3.78      44.8    82.0       259.0      406.2     -76.2      80.9        func
fill responses                 in   u_slice_1  262   2.79      31.4    36.4       127.1      283.1     46.9       26.4        func
fill responses                 in   u_slice_2  262   2.72      31.4    33.2       122.8      282.8     47.2       22.8        func
fill responses                 in   u_slice_3  262   4.20      45.8    86.7       264.7      377.9     -47.9      59.1        func
fill responses                 in   u_slice_4  262   0.97      8.1     5.0        85.8       197.4     132.6      15.2        func
fill responses                 in   u_slice_5  262   4.14      45.2    84.4       255.4      330.4     -0.4       55.4        func
fill responses                 in   u_slice_6  262   3.46      19.8    34.1       144.8      302.3     27.7       19.4        func
fill responses                 in   u_slice_7  262   3.72      38.4    64.5       205.8      366.5     -36.5      86.7        func
class-change hints             out  u_slice_0  65    3.45      45.6    88.5       142.6      378.4     -48.4      100.3       func
class-change hints             out  u_slice_1  65    2.30      17.7    15.4       66.1       395.8     -65.8      40.1        func
class-change hints             out  u_slice_2  65    2.19      17.9    23.8       64.3       384.1     -54.1      53.8        func
class-change hints             out  u_slice_3  65    3.95      45.1    85.8       139.2      408.7     -78.7      108.0       func
class-change hints             out  u_slice_4  65    2.97      19.9    26.2       74.8       411.5     -81.5      -4.1        func
class-change hints             out  u_slice_5  65    3.70      47.5    91.4       154.1      408.9     -78.9      68.1        func
class-change hints             out  u_slice_6  65    2.66      23.2    24.3       81.1       420.5     -90.5      43.5        func
class-change hints             out  u_slice_7  65    3.84      46.2    87.8       137.2      412.1     -82.1      112.7       func
class-change hints             in   u_slice_0  1     2.45      25.0    33.8       107.6      306.3     23.7       103.4       func
class-change hints             in   u_slice_1  1     1.09      11.0    9.7        73.4       217.9     112.1      57.6        func
class-change hints             in   u_slice_2  1     1.89      10.0    11.3       72.3       309.0     21.0       96.5        func
class-change hints             in   u_slice_3  1     2.23      22.0    33.5       104.6      338.9     -8.9       122.6       func
class-change hints             in   u_slice_4  1     1.06      5.9     4.3        115.3      232.7     97.3       61.8        func
class-change hints             in   u_slice_5  1     2.95      40.8    73.9       229.0      354.4     -24.4      136.3       func
class-change hints             in   u_slice_6  1     1.15      9.1     6.5        85.0       289.6     40.4       90.3        func
class-change hints             in   u_slice_7  1     2.31      23.8    37.9       118.1      357.9     -27.9      146.2       func
flush and counter events       in   u_slice_0  1     2.55      23.1    34.1       106.0      373.1     -43.1      157.0       func
flush and counter events       in   u_slice_1  1     1.33      11.0    12.0       89.0       285.5     44.5       108.5       func
flush and counter events       in   u_slice_2  1     1.05      13.0    6.6        95.4       241.8     88.2       84.7        func
flush and counter events       in   u_slice_3  1     2.29      21.9    32.4       101.2      307.5     22.5       116.4       func
flush and counter events       in   u_slice_4  1     0.17      15.3    1.3        76.4       215.0     115.0      70.6        func
flush and counter events       in   u_slice_5  1     2.59      27.9    42.2       130.9      308.1     21.9       123.1       func
flush and counter events       in   u_slice_6  1     1.25      17.1    15.8       102.0      299.7     30.3       112.2       func
flush and counter events       in   u_slice_7  1     2.43      33.0    52.9       163.4      417.5     -87.5      187.5       func
flush and counter events       out  u_slice_0  3     2.37      34.3    61.7       105.2      252.5     77.5       94.7        func
flush and counter events       out  u_slice_1  3     1.60      18.4    16.8       66.2       145.2     184.8      25.3        func
flush and counter events       out  u_slice_2  3     2.63      20.5    22.6       73.6       113.8     216.2      31.6        func
flush and counter events       out  u_slice_3  3     3.07      30.3    49.3       90.8       272.1     57.9       113.4       func
flush and counter events       out  u_slice_4  3     1.94      14.7    14.6       52.3       121.9     208.1      29.3        func
flush and counter events       out  u_slice_5  3     2.74      39.6    73.9       116.3      283.6     46.4       91.2        func
flush and counter events       out  u_slice_6  3     1.51      11.7    9.1        45.8       291.6     38.4       86.0        func
flush and counter events       out  u_slice_7  3     2.32      23.9    39.6       79.3       386.8     -56.8      148.7       func
scan                           in   u_slice_0  5     2.94      27.9    45.2       140.4      957.2     -627.2     245.4       shift
scan                           in   u_slice_1  5     1.55      14.2    12.8       93.7       893.1     -563.1     201.6       shift
scan                           in   u_slice_2  5     1.96      15.9    14.8       102.4      1002.7    -672.7     261.5       shift
scan                           in   u_slice_3  5     2.62      44.7    62.4       191.4      1120.7    -790.7     302.9       shift
scan                           in   u_slice_4  5     1.69      15.2    14.4       97.4       861.8     -531.8     186.6       shift
scan                           in   u_slice_5  5     3.25      45.5    75.8       231.7      1111.1    -781.1     296.3       shift
scan                           in   u_slice_6  5     2.34      13.6    16.4       92.9       979.9     -649.9     227.2       shift
scan                           in   u_slice_7  5     2.44      34.7    59.5       185.5      1274.2    -944.2     360.3       shift
scan                           out  u_slice_0  4     2.91      37.7    72.3       120.5      1040.6    -710.6     293.0       shift
scan                           out  u_slice_1  4     2.11      18.1    19.6       65.9       911.8     -581.8     230.6       shift
scan                           out  u_slice_2  4     2.53      18.8    22.3       68.1       1007.8    -677.8     273.1       shift
scan                           out  u_slice_3  4     2.57      34.3    63.3       111.6      1183.6    -853.6     388.3       shift
scan                           out  u_slice_4  4     2.60      21.1    30.4       75.0       971.9     -641.9     236.9       shift
scan                           out  u_slice_5  4     3.02      36.4    67.6       116.9      1140.7    -810.7     282.2       shift
scan                           out  u_slice_6  4     1.34      13.3    9.8        49.6       1169.0    -839.0     342.7       shift
scan                           out  u_slice_7  4     3.47      36.3    74.2       115.2      1305.4    -975.4     407.2       shift
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====

The scan rows are measured in the shift mode, because the functional mode
holds ``scan_en`` at 0 and gives the scan pins false paths. ``scan_en`` is
held by case analysis in both modes and has no timed path, so it counts in
the R and C of its row and the other columns come from ``scan_in``. Bits 60
and 61 of the four fill entries (``rsp_data[60]``, ``[61]``, ``[124]``,
``[125]``, ``[188]``, ``[189]``, ``[252]`` and ``[253]``) have no arc in the
slice's view, because synthesis leaves those inputs unloaded, and they count
in R and C only.

What the margins show
---------------------

The budgets do not hold at every site. Of the 80 functional rows, 28 miss
their late budget and 4 their early budget, 30 rows in all, with the worst
late margin -90.5 ps (``hint_valid`` from ``u_slice_6``) and the worst early
margin -9.0 ps (table requests from ``u_slice_2``). Four causes add up:

* The slices' references spread by up to 38 ps around the spine's. An early
  slice loses its offset from every input and adds it to the top's hold
  requirement on every output, and a late one loses it from every output.
  The early misses are all outputs of near slices, at SS.
* The 256-bit fill fanout reaches the slices of column 0 through a buffer
  tree behind the fill registers. The fill data arrive at ``u_slice_0`` up
  to 406.2 ps after the reference, of which the last wire, the leg over the
  near slice, takes 82.0 ps.
* The legs to the far sites and to the east column are longer and more
  loaded than the plan assumed. Their worst wire delay is 93.4 ps (table
  requests from ``u_slice_5``) and their worst slew 264.7 ps (the fill
  responses into ``u_slice_3``), within the slew limit.
* ``hint_valid`` and ``req_valid`` feed the queue counters in the spine, so
  the top's part of these outputs holds logic as well as the wire and a
  setup time.

The assembled design still closes across the slice boundary, because the
slice's own paths are shorter than their budgets: the top's sign-off times
its paths through the slices' views and meets setup and hold at every
corner (run record *top-far-legs*), the flat timing of the same layouts
(section Figures by group of the timing notes) times them through the
slices' own netlists, and the slice's own sign-off (run record
*signoff-closure*) meets every pin path against the budgets. A slice placed anywhere else, or a slice layout that
used the whole of its budget, would not close at these sites. Either the
top's tree must balance the slices by their mean insertion delay, or the
late input and early output budgets must grow by the offset in the clock
table. That is a change to the slice's constraints or to the top's clock
tree, and neither has been made.

In the shift mode the scan pins are reached from the top's own scan ports.
The top's part there includes the 330 ps that the top's budget leaves to
the tester at its scan ports and the hold buffers of the chains, so the
scan rows miss the 330 ps budget by up to 975 ps. The shift clock is
10 ns, and the slice's shift setup slack is 9.27 ns (run record
*signoff-slice*), so these paths close with more than 8 ns to spare.

Regenerating the tables
-----------------------

The tables above are generated, and you make them again after a new layout
as follows.

1. Run ``flow/site_legs.tcl`` in the layout tool once for each level, mode
   (``func``, ``shift``) and corner (``SS``, ``FF``), with
   ``SITE_LEGS_LEVEL`` set to ``slice`` or ``top``, ``MODE``, ``CORNER`` and
   ``SITE_LEGS_DIR``. The slice sessions read ``SLICE_ODB`` and
   ``SLICE_SPEF_DIR``, the top sessions ``TOP_ODB``, ``TOP_SPEF_DIR`` and
   the variables of the top's settings.
2. Run ``python3 flow/site_legs.py`` on that folder with ``--spef`` (the
   top's SS parasitics), ``--run`` (the run that made the layouts) and, if
   a flat timing run of the same layouts exists, ``--flat``.

The script marks each table with a comment that names its run, writes them
to its output, and ends with exit code 1 when a row is below zero margin and
2 when an input is missing or cannot be read.

Not measured
------------

The sign-off extraction uses one set of RC rules for both corners, so the
SS and FF sessions read the same parasitics. The slice's insertion is taken
with an ideal driver at its clock pin, so the load that the slice's own
clock wire puts on the top's driver counts only through the pin capacitance
of the slice's view. The flat comparison bounds that difference at 3.3 ps.
The slice's own part of each path is not measured per pin here. It is given
by the slice's sign-off, which times every pin path against these budgets.
The wire delay of ``scan_en`` is not measured, since it has no timed path,
and its slew only by the sign-off, which finds it within the limit (298.7 ps
against 305.0 ps at ``u_slice_3``, run record *top-far-legs*).
