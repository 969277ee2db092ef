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

.. site legs table: pins, run signoff-top (commit fa5a46f)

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
     - 5.6
     - 51.2
     - 104.5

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
an ideal edge to 230.8 ps at 50 ps of slew (SS). The column Flat gives the
mean over the slice's registers in the flat timing run of the same layouts
(run record *flat-timing*) for comparison. The two agree within 3.3 ps.

.. site legs table: clocks, run signoff-top (commit fa5a46f)

=========  ==================  ======  =======  ============  =======  =========  ======  =======  ============  =======  =========
Slice      Site                Pin SS  Slew SS  Reference SS  Flat SS  To top SS  Pin FF  Slew FF  Reference FF  Flat FF  To top FF
=========  ==================  ======  =======  ============  =======  =========  ======  =======  ============  =======  =========
u_slice_0  0, north, far, MX   256.4   58.6     488.5         487.9    -66.0      167.9   53.4     316.5         316.1    -29.4
u_slice_1  0, north, near, MX  269.0   28.0     496.4         494.7    -58.1      167.2   21.3     312.9         312.0    -33.1
u_slice_2  0, south, near, R0  269.6   36.2     498.3         495.0    -56.2      163.1   19.9     308.6         306.2    -37.3
u_slice_3  0, south, far, R0   255.9   49.2     486.5         485.4    -68.0      174.7   43.2     322.3         321.7    -23.6
u_slice_4  1, south, near, R0  266.1   36.1     494.7         491.4    -59.8      164.5   19.7     310.0         307.5    -36.0
u_slice_5  1, south, far, R0   259.6   45.9     489.8         488.6    -64.7      180.2   40.1     327.6         326.9    -18.4
u_slice_6  2, south, near, R0  276.9   32.1     504.9         503.4    -49.6      180.2   25.7     326.2         325.5    -19.7
u_slice_7  2, south, far, R0   263.1   46.5     493.3         492.2    -61.2      183.4   40.6     330.8         330.2    -15.1
=========  ==================  ======  =======  ============  =======  =========  ======  =======  ============  =======  =========

Site gives the column, the side of the spine, the tier and the orientation.
Pin is the clock arrival at the slice's clock pin, midway between early and
late, Slew is the slew there, and Reference is the mean arrival at the
slice's registers. To top is the
reference less the mean clock arrival at the spine's own registers. Note that
every slice sees its clock between 49.6 and 68.0 ps before the spine
registers at SS, and between 15.1 and 37.3 ps before them at FF. The top's
tree balances each slice by the insertion delay of the slice's timing view,
which is that of its latest register and not the mean, so the slices come
out early. This offset is taken from every input budget at the top and
added to the hold requirement of every output.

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

.. site legs table: legs, run signoff-top (commit fa5a46f)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.58      19.8    26.1       108.5      287.4     42.6       95.5        func
reset from the spine pipeline  in   u_slice_1  1     0.18      0.4     0.2        29.0       206.6     123.4      60.2        func
reset from the spine pipeline  in   u_slice_2  1     0.19      0.5     0.2        30.7       204.6     125.4      59.8        func
reset from the spine pipeline  in   u_slice_3  1     2.78      23.9    37.1       114.9      224.4     105.6      74.6        func
reset from the spine pipeline  in   u_slice_4  1     0.17      0.5     0.2        40.8       238.0     92.0       75.7        func
reset from the spine pipeline  in   u_slice_5  1     2.59      23.9    36.9       114.3      226.4     103.6      76.1        func
reset from the spine pipeline  in   u_slice_6  1     0.13      0.4     0.2        30.9       208.0     122.0      52.2        func
reset from the spine pipeline  in   u_slice_7  1     2.49      35.4    62.7       195.1      295.8     34.2       107.6       func
records from the crossbar      in   u_slice_0  43    2.50      45.9    76.8       234.5      379.1     -49.1      94.7        func
records from the crossbar      in   u_slice_1  43    2.21      14.3    16.7       90.5       313.2     16.8       73.0        func
records from the crossbar      in   u_slice_2  43    1.81      9.9     10.8       89.3       305.9     24.1       73.9        func
records from the crossbar      in   u_slice_3  43    2.82      33.7    57.8       177.5      373.0     -43.0      83.0        func
records from the crossbar      in   u_slice_4  43    2.42      15.9    19.0       122.1      331.0     -1.0       78.6        func
records from the crossbar      in   u_slice_5  43    4.10      44.7    77.8       238.0      386.6     -56.6      95.7        func
records from the crossbar      in   u_slice_6  43    3.10      17.6    23.8       114.6      402.4     -72.4      100.8       func
records from the crossbar      in   u_slice_7  43    3.47      46.3    81.0       246.7      442.9     -112.9     107.9       func
records from the crossbar      out  u_slice_0  1     2.34      22.4    37.0       72.8       197.9     132.1      78.3        func
records from the crossbar      out  u_slice_1  1     1.64      14.6    13.2       51.8       29.9      300.1      -6.4        func
records from the crossbar      out  u_slice_2  1     0.74      7.7     3.8        31.3       107.9     222.1      29.8        func
records from the crossbar      out  u_slice_3  1     2.28      22.3    37.4       72.8       173.0     157.0      82.5        func
records from the crossbar      out  u_slice_4  1     2.34      15.6    16.7       55.0       91.7      238.3      8.9         func
records from the crossbar      out  u_slice_5  1     2.27      31.2    54.9       98.7       233.9     96.1       112.9       func
records from the crossbar      out  u_slice_6  1     2.60      22.1    26.9       73.4       121.9     208.1      43.6        func
records from the crossbar      out  u_slice_7  1     2.43      23.0    36.7       74.3       280.1     49.9       129.1       func
table requests                 out  u_slice_0  296   3.01      48.7    91.0       163.0      300.8     29.2       -3.1        func
table requests                 out  u_slice_1  296   3.77      24.6    37.7       89.2       208.1     121.9      -63.4       func
table requests                 out  u_slice_2  296   2.85      21.2    27.3       80.2       252.3     77.7       -63.6       func
table requests                 out  u_slice_3  296   3.42      46.9    87.7       149.4      312.1     17.9       -19.8       func
table requests                 out  u_slice_4  296   1.19      6.5     5.4        35.0       286.1     43.9       -72.9       func
table requests                 out  u_slice_5  296   4.61      49.2    98.8       156.1      364.4     -34.4      -7.5        func
table requests                 out  u_slice_6  296   1.16      8.1     5.5        43.1       258.8     71.2       -72.9       func
table requests                 out  u_slice_7  296   4.82      47.3    104.1      140.6      330.1     -0.1       -12.6       func
table requests                 in   u_slice_0  1     2.29      33.0    54.9       168.9      359.9     -29.9      140.7       func
table requests                 in   u_slice_1  1     0.79      3.4     2.4        73.5       255.1     74.9       81.4        func
table requests                 in   u_slice_2  1     0.70      2.7     1.5        61.2       246.0     84.0       75.8        func
table requests                 in   u_slice_3  1     2.29      31.1    50.1       154.7      329.9     0.1        113.5       func
table requests                 in   u_slice_4  1     0.82      5.0     3.1        91.5       246.3     83.7       79.0        func
table requests                 in   u_slice_5  1     2.39      22.2    34.5       107.8      323.9     6.1        107.7       func
table requests                 in   u_slice_6  1     0.45      2.8     1.2        69.8       256.6     73.4       71.9        func
table requests                 in   u_slice_7  1     2.29      30.9    49.9       154.3      335.1     -5.1       115.8       func
fill responses                 in   u_slice_0  262   2.60      20.7    25.8       99.9       475.0     -145.0     109.5       func
fill responses                 in   u_slice_1  262   2.86      48.9    26.5       139.7      328.5     1.5        45.6        func
fill responses                 in   u_slice_2  262   2.64      48.9    38.3       136.2      340.7     -10.7      56.3        func
fill responses                 in   u_slice_3  262   5.60      49.0    90.1       272.8      463.9     -133.9     104.0       func
fill responses                 in   u_slice_4  262   1.09      9.4     6.3        91.9       282.3     47.7       58.0        func
fill responses                 in   u_slice_5  262   4.56      49.7    93.4       284.8      387.8     -57.8      75.9        func
fill responses                 in   u_slice_6  262   2.52      19.6    21.3       110.3      311.4     18.6       50.3        func
fill responses                 in   u_slice_7  262   3.63      49.2    89.6       274.8      397.6     -67.6      80.6        func
class-change hints             out  u_slice_0  65    2.80      38.4    74.6       125.7      410.6     -80.6      69.3        func
class-change hints             out  u_slice_1  65    2.96      18.7    25.9       65.6       406.1     -76.1      8.0         func
class-change hints             out  u_slice_2  65    2.41      13.1    13.8       51.0       386.9     -56.9      -28.9       func
class-change hints             out  u_slice_3  65    3.12      44.8    87.4       142.6      385.5     -55.5      13.8        func
class-change hints             out  u_slice_4  65    3.45      19.4    25.2       69.8       289.6     40.4       -53.1       func
class-change hints             out  u_slice_5  65    3.57      47.4    93.0       163.9      337.6     -7.6       35.4        func
class-change hints             out  u_slice_6  65    2.67      21.2    31.0       72.0       398.6     -68.6      -43.2       func
class-change hints             out  u_slice_7  65    4.00      51.2    104.5      166.0      395.4     -65.4      -2.4        func
class-change hints             in   u_slice_0  1     2.28      22.5    36.0       112.6      430.9     -100.9     175.9       func
class-change hints             in   u_slice_1  1     1.18      14.0    12.4       105.1      351.9     -21.9      130.3       func
class-change hints             in   u_slice_2  1     1.73      6.6     7.0        71.2       249.8     80.2       87.3        func
class-change hints             in   u_slice_3  1     2.98      30.1    49.7       152.3      364.3     -34.3      143.7       func
class-change hints             in   u_slice_4  1     1.44      9.9     9.7        94.4       249.9     80.1       83.4        func
class-change hints             in   u_slice_5  1     3.26      31.4    54.7       167.6      354.5     -24.5      128.0       func
class-change hints             in   u_slice_6  1     1.54      8.5     9.8        83.3       264.6     65.4       75.1        func
class-change hints             in   u_slice_7  1     2.26      33.7    56.5       173.5      326.8     3.2        120.0       func
flush and counter events       in   u_slice_0  1     1.83      21.5    22.4       79.9       409.6     -79.6      193.0       func
flush and counter events       in   u_slice_1  1     0.70      26.2    15.3       57.4       286.7     43.3       126.0       func
flush and counter events       in   u_slice_2  1     0.15      0.3     0.2        16.5       247.0     83.0       101.3       func
flush and counter events       in   u_slice_3  1     3.51      34.3    57.3       173.1      368.5     -38.5      169.6       func
flush and counter events       in   u_slice_4  1     0.33      18.4    2.1        48.3       225.2     104.8      93.9        func
flush and counter events       in   u_slice_5  1     3.26      36.1    55.7       168.6      409.9     -79.9      193.0       func
flush and counter events       in   u_slice_6  1     1.66      15.3    15.1       101.5      374.3     -44.3      159.1       func
flush and counter events       in   u_slice_7  1     3.06      25.1    39.5       120.7      401.3     -71.3      178.0       func
flush and counter events       out  u_slice_0  3     2.43      44.4    86.3       168.1      242.1     87.9       108.9       func
flush and counter events       out  u_slice_1  3     1.89      11.7    10.7       44.3       99.8      230.2      -13.5       func
flush and counter events       out  u_slice_2  3     2.54      16.4    21.2       60.6       155.4     174.6      11.7        func
flush and counter events       out  u_slice_3  3     2.59      34.4    61.1       134.5      290.3     39.7       115.3       func
flush and counter events       out  u_slice_4  3     1.59      11.5    8.9        43.6       192.4     137.6      13.0        func
flush and counter events       out  u_slice_5  3     3.04      34.1    62.3       108.3      246.5     83.5       105.5       func
flush and counter events       out  u_slice_6  3     1.15      11.0    7.4        49.0       222.1     107.9      66.5        func
flush and counter events       out  u_slice_7  3     3.65      35.0    72.7       108.3      382.1     -52.1      150.3       func
scan                           in   u_slice_0  5     2.53      11.9    14.7       81.0       801.8     -471.8     157.3       shift
scan                           in   u_slice_1  5     2.20      16.5    12.5       104.6      947.1     -617.1     231.0       shift
scan                           in   u_slice_2  5     3.83      15.4    27.2       113.0      1078.1    -748.1     298.6       shift
scan                           in   u_slice_3  5     5.00      29.5    74.5       225.7      1339.4    -1009.4    421.3       shift
scan                           in   u_slice_4  5     1.85      14.8    16.6       101.1      829.0     -499.0     173.1       shift
scan                           in   u_slice_5  5     4.72      40.7    79.7       242.1      1360.1    -1030.1    367.4       shift
scan                           in   u_slice_6  5     2.44      15.0    20.6       109.4      998.6     -668.6     234.4       shift
scan                           in   u_slice_7  5     3.88      34.0    56.8       172.8      1164.3    -834.3     317.1       shift
scan                           out  u_slice_0  4     2.01      11.7    14.5       66.1       683.8     -353.8     145.2       shift
scan                           out  u_slice_1  4     1.66      17.2    14.5       86.9       775.6     -445.6     180.1       shift
scan                           out  u_slice_2  4     2.85      16.4    19.1       86.5       902.0     -572.0     225.0       shift
scan                           out  u_slice_3  4     4.55      37.3    82.2       178.6      1568.4    -1238.4    560.5       shift
scan                           out  u_slice_4  4     2.04      18.0    20.6       94.1       858.7     -528.7     200.5       shift
scan                           out  u_slice_5  4     4.09      40.2    85.2       193.8      1271.6    -941.6     424.3       shift
scan                           out  u_slice_6  4     2.23      15.4    20.2       82.0       895.2     -565.2     231.7       shift
scan                           out  u_slice_7  4     4.20      28.0    71.7       136.5      1499.0    -1169.0    494.3       shift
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

The budgets do not hold at every site. Of the 80 functional rows, 32 miss
their late budget and 14 their early budget, 41 rows in all, with the worst
late margin -145.0 ps (fill responses to ``u_slice_0``) and the worst early
margin -72.9 ps (table requests from ``u_slice_4`` and ``u_slice_6``). Four
causes add up:

* The slices see their clock 50 to 68 ps early at SS, which takes that much
  from every input and adds it to the top's hold requirement on every
  output. The early misses are all outputs, at SS.
* The 256-bit fill fanout reaches the slices of column 0 through a buffer
  tree behind the fill registers. The fill data arrive at ``u_slice_0`` up
  to 475.0 ps after the reference, though the last wire takes only 8.6 ps of
  it.
* The legs to the far sites and to the east column are longer and more
  loaded than the plan assumed. Their worst wire delay is 104.5 ps and their
  worst slew 284.8 ps.
* ``hint_valid`` and ``req_valid`` feed the queue counters in the spine, so
  the top's part of these outputs holds logic as well as the wire and a
  setup time.

The assembled design still closes across the slice boundary, because the
slice's own paths are shorter than their budgets. The flat timing run of
the same layouts (run record *flat-timing*) gives +9.0 ps of setup at SS
and +23.5 ps of hold at FF on the worst paths across the boundary, and the
slice's own sign-off (run record *signoff-slice*) meets every pin path
against the budgets. A slice placed anywhere else, or a slice layout that
used the whole of its budget, would not close at these sites. Either the
top's tree must balance the slices by their mean insertion delay, or the
late input and early output budgets must grow by the offset in the clock
table. That is a change to the slice's constraints or to the top's clock
tree, and neither has been made.

In the shift mode the scan pins are reached from the top's own scan ports.
The top's part there includes the 330 ps that the top's budget leaves to
the tester at its scan ports and the hold buffers of the chains, so the
scan rows miss the 330 ps budget by up to 1,238 ps. The shift clock is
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
and its slew only by the sign-off (348.8 ps at ``u_slice_7``, run record
*signoff-top*).
