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

.. site legs table: pins, run top-far-legs (layout of b125172)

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

.. site legs table: clocks, run top-far-legs (layout of b125172)

=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
Slice      Site                Pin SS  Slew SS  Reference SS  To top SS  Pin FF  Slew FF  Reference FF  To top FF
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========
u_slice_0  0, north, far, MX   204.4   60.3     439.6         +0.4       145.6   54.7     296.1         +17.7
u_slice_1  0, north, near, MX  187.3   31.1     418.1         -21.1      122.0   23.7     269.6         -8.8
u_slice_2  0, south, near, R0  188.5   32.9     419.6         -19.6      123.2   25.7     271.0         -7.4
u_slice_3  0, south, far, R0   188.4   53.8     422.6         -16.6      137.5   47.9     287.4         +9.0
u_slice_4  1, south, near, R0  174.4   30.2     405.0         -34.2      111.7   22.9     259.2         -19.2
u_slice_5  1, south, far, R0   177.5   48.0     410.8         -28.4      127.4   42.0     276.7         -1.7
u_slice_6  2, south, near, R0  171.4   29.6     401.9         -37.3      110.6   22.4     258.1         -20.3
u_slice_7  2, south, far, R0   179.8   46.6     412.9         -26.3      129.4   40.7     278.6         +0.2
=========  ==================  ======  =======  ============  =========  ======  =======  ============  =========

Site gives the column, the side of the spine, the tier and the orientation.
Pin is the clock arrival at the slice's clock pin, midway between early and
late, Slew is the slew there, and Reference is the mean arrival at the
slice's registers. To top is the
reference less the mean clock arrival at the spine's own registers. Note that
the near slices see their clock between 19.6 and 37.3 ps before the spine
registers at SS, and the far slices between 26.3 ps before and 0.4 ps
after them; at FF the spread is from 20.3 ps before to 17.7 ps after. The top's
tree balances each slice by the insertion delay of the slice's timing view,
which is that of its latest register and not the mean, so the slices come
out early, the near ones most. This offset is taken from every input budget
at the top and added to the hold requirement of every output.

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

.. site legs table: legs, run top-far-legs (layout of b125172)

=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
Interface                      Dir  Slice      Pins  R (kOhm)  C (fF)  Wire (ps)  Slew (ps)  Top (ps)  Late (ps)  Early (ps)  Mode
=============================  ===  =========  ====  ========  ======  =========  =========  ========  =========  ==========  =====
reset from the spine pipeline  in   u_slice_0  1     2.61      36.2    61.1       187.2      242.8     87.2       90.9        func
reset from the spine pipeline  in   u_slice_1  1     0.16      0.3     0.4        48.1       182.6     147.4      50.6        func
reset from the spine pipeline  in   u_slice_2  1     0.23      0.6     0.7        55.7       199.3     130.7      53.6        func
reset from the spine pipeline  in   u_slice_3  1     2.29      45.1    80.4       246.2      265.0     65.0       104.9       func
reset from the spine pipeline  in   u_slice_4  1     0.13      0.4     0.4        67.7       237.2     92.8       70.3        func
reset from the spine pipeline  in   u_slice_5  1     2.52      38.1    62.5       194.0      212.9     117.1      82.4        func
reset from the spine pipeline  in   u_slice_6  1     0.25      0.6     0.7        53.1       187.9     142.1      53.5        func
reset from the spine pipeline  in   u_slice_7  1     2.57      21.9    36.1       115.7      213.2     116.8      71.3        func
records from the crossbar      in   u_slice_0  43    2.46      35.3    63.4       200.6      355.3     -25.3      63.5        func
records from the crossbar      in   u_slice_1  43    1.61      7.1     7.7        86.7       290.4     39.6       52.4        func
records from the crossbar      in   u_slice_2  43    1.34      7.5     5.1        103.3      262.3     67.7       49.0        func
records from the crossbar      in   u_slice_3  43    2.47      45.1    81.1       249.9      372.4     -42.4      77.8        func
records from the crossbar      in   u_slice_4  43    1.49      9.6     8.9        97.3       323.1     6.9        62.7        func
records from the crossbar      in   u_slice_5  43    4.13      45.6    81.6       253.1      353.6     -23.6      86.6        func
records from the crossbar      in   u_slice_6  43    3.38      17.5    27.0       128.7      393.4     -63.4      94.3        func
records from the crossbar      in   u_slice_7  43    2.98      45.5    75.2       230.6      412.7     -82.7      77.3        func
records from the crossbar      out  u_slice_0  1     2.29      34.7    61.4       102.3      261.1     68.9       144.7       func
records from the crossbar      out  u_slice_1  1     1.38      12.6    9.3        43.8       56.1      273.9      11.9        func
records from the crossbar      out  u_slice_2  1     0.91      5.3     3.2        23.9       139.9     190.1      58.5        func
records from the crossbar      out  u_slice_3  1     2.24      31.7    56.2       94.6       322.3     7.7        151.7       func
records from the crossbar      out  u_slice_4  1     1.60      12.8    10.2       44.6       60.6      269.4      -3.5        func
records from the crossbar      out  u_slice_5  1     3.94      30.1    56.0       90.4       236.7     93.3       117.8       func
records from the crossbar      out  u_slice_6  1     1.09      9.4     5.7        34.9       164.6     165.4      48.4        func
records from the crossbar      out  u_slice_7  1     2.37      21.2    32.8       67.8       327.2     2.8        165.4       func
table requests                 out  u_slice_0  296   2.94      47.8    91.7       163.7      404.0     -74.0      72.7        func
table requests                 out  u_slice_1  296   3.80      24.9    43.0       85.3       310.6     19.4       -25.0       func
table requests                 out  u_slice_2  296   3.04      18.4    27.2       70.1       235.9     94.1       -26.6       func
table requests                 out  u_slice_3  296   3.09      47.5    93.9       165.7      354.5     -24.5      25.8        func
table requests                 out  u_slice_4  296   1.17      7.0     4.7        35.4       257.8     72.2       -61.6       func
table requests                 out  u_slice_5  296   4.91      49.6    119.9      149.6      345.4     -15.4      19.6        func
table requests                 out  u_slice_6  296   1.72      9.1     8.0        41.4       283.9     46.1       -50.6       func
table requests                 out  u_slice_7  296   3.77      48.3    95.7       165.5      316.2     13.8       28.1        func
table requests                 in   u_slice_0  1     2.24      17.2    22.1       79.4       222.5     107.5      54.3        func
table requests                 in   u_slice_1  1     1.04      3.8     2.5        79.3       226.2     103.8      68.0        func
table requests                 in   u_slice_2  1     0.44      1.8     0.7        55.4       233.3     96.7       66.7        func
table requests                 in   u_slice_3  1     2.24      31.9    54.8       172.9      319.2     10.8       112.3       func
table requests                 in   u_slice_4  1     1.46      6.2     5.8        68.3       228.6     101.4      68.3        func
table requests                 in   u_slice_5  1     2.29      34.1    59.7       187.3      315.3     14.7       116.9       func
table requests                 in   u_slice_6  1     0.49      2.9     1.2        65.5       214.8     115.2      62.7        func
table requests                 in   u_slice_7  1     2.34      21.4    35.1       115.8      304.5     25.5       99.3        func
fill responses                 in   u_slice_0  262   2.77      22.7    34.9       108.5      428.6     -98.6      90.8        func
fill responses                 in   u_slice_1  262   2.44      33.5    30.2       126.5      300.1     29.9       37.8        func
fill responses                 in   u_slice_2  262   3.60      34.2    28.7       135.2      335.0     -5.0       33.0        func
fill responses                 in   u_slice_3  262   6.36      54.7    131.0      396.0      421.3     -91.3      93.6        func
fill responses                 in   u_slice_4  262   0.79      9.3     5.3        84.4       298.4     31.6       38.1        func
fill responses                 in   u_slice_5  262   4.47      49.1    98.1       298.5      354.2     -24.2      65.5        func
fill responses                 in   u_slice_6  262   3.33      18.6    29.8       151.6      315.1     14.9       50.0        func
fill responses                 in   u_slice_7  262   3.77      47.2    87.8       275.2      405.2     -75.2      80.1        func
class-change hints             out  u_slice_0  65    2.79      44.9    85.5       144.3      382.2     -52.2      108.6       func
class-change hints             out  u_slice_1  65    2.74      16.0    16.5       58.0       345.8     -15.8      34.7        func
class-change hints             out  u_slice_2  65    2.41      14.4    12.4       54.1       382.1     -52.1      42.5        func
class-change hints             out  u_slice_3  65    3.11      48.9    93.0       152.2      380.1     -50.1      110.0       func
class-change hints             out  u_slice_4  65    2.64      18.5    20.9       67.6       404.1     -74.1      -11.9       func
class-change hints             out  u_slice_5  65    3.73      47.4    88.7       158.3      396.8     -66.8      64.1        func
class-change hints             out  u_slice_6  65    2.66      23.5    26.7       83.2       370.6     -40.6      35.2        func
class-change hints             out  u_slice_7  65    4.01      45.5    86.2       143.5      427.2     -97.2      116.4       func
class-change hints             in   u_slice_0  1     2.31      21.2    32.7       106.7      283.5     46.5       86.6        func
class-change hints             in   u_slice_1  1     1.80      8.1     10.1       60.9       258.1     71.9       77.7        func
class-change hints             in   u_slice_2  1     1.67      14.7    15.4       85.8       350.0     -20.0      118.2       func
class-change hints             in   u_slice_3  1     2.37      35.7    57.7       178.0      341.0     -11.0      138.0       func
class-change hints             in   u_slice_4  1     1.29      5.5     5.5        107.5      248.8     81.2       75.7        func
class-change hints             in   u_slice_5  1     2.62      23.6    37.3       116.9      327.6     2.4        107.2       func
class-change hints             in   u_slice_6  1     1.61      10.8    13.3       88.1       366.5     -36.5      137.1       func
class-change hints             in   u_slice_7  1     2.96      41.1    72.2       225.5      397.5     -67.5      157.9       func
flush and counter events       in   u_slice_0  1     1.49      14.0    13.3       71.5       439.0     -109.0     182.9       func
flush and counter events       in   u_slice_1  1     2.37      17.0    27.4       114.0      369.4     -39.4      154.5       func
flush and counter events       in   u_slice_2  1     0.27      19.4    1.4        84.2       253.4     76.6       93.3        func
flush and counter events       in   u_slice_3  1     3.54      35.4    59.0       177.9      423.6     -93.6      197.0       func
flush and counter events       in   u_slice_4  1     0.81      8.3     6.0        45.1       162.6     167.4      55.1        func
flush and counter events       in   u_slice_5  1     2.36      31.9    36.7       118.4      345.9     -15.9      150.4       func
flush and counter events       in   u_slice_6  1     1.19      8.0     5.4        56.3       348.7     -18.7      147.2       func
flush and counter events       in   u_slice_7  1     3.33      39.2    64.2       193.9      376.0     -46.0      163.2       func
flush and counter events       out  u_slice_0  3     2.38      35.0    62.4       114.0      244.6     85.4       116.4       func
flush and counter events       out  u_slice_1  3     1.61      13.8    11.8       52.4       163.0     167.0      4.8         func
flush and counter events       out  u_slice_2  3     2.88      19.1    24.3       64.7       91.1      238.9      7.6         func
flush and counter events       out  u_slice_3  3     2.55      36.8    68.2       117.4      256.2     73.8       91.9        func
flush and counter events       out  u_slice_4  3     1.42      12.1    9.3        43.4       191.5     138.5      -6.7        func
flush and counter events       out  u_slice_5  3     3.07      46.1    86.7       146.8      270.3     59.7       76.1        func
flush and counter events       out  u_slice_6  3     2.04      20.9    22.9       75.6       244.4     85.6       58.6        func
flush and counter events       out  u_slice_7  3     2.64      34.8    61.9       104.2      394.1     -64.1      138.5       func
scan                           in   u_slice_0  5     2.69      26.2    13.6       73.0       718.9     -388.9     122.1       shift
scan                           in   u_slice_1  5     2.42      10.1    12.9       75.2       911.0     -581.0     209.1       shift
scan                           in   u_slice_2  5     2.88      11.3    17.3       86.2       1041.7    -711.7     266.8       shift
scan                           in   u_slice_3  5     6.61      31.3    75.6       229.0      1332.4    -1002.4    400.5       shift
scan                           in   u_slice_4  5     2.01      15.5    14.8       101.7      872.5     -542.5     196.3       shift
scan                           in   u_slice_5  5     6.94      30.1    67.2       203.7      1413.5    -1083.5    424.3       shift
scan                           in   u_slice_6  5     2.85      14.8    21.8       110.1      996.1     -666.1     256.5       shift
scan                           in   u_slice_7  5     3.45      35.3    59.1       180.0      1292.4    -962.4     391.9       shift
scan                           out  u_slice_0  4     3.32      30.0    54.8       97.7       541.1     -211.1     122.5       shift
scan                           out  u_slice_1  4     2.40      14.6    13.8       55.2       783.3     -453.3     233.7       shift
scan                           out  u_slice_2  4     2.46      18.5    23.5       66.2       969.3     -639.3     295.1       shift
scan                           out  u_slice_3  4     6.00      49.2    111.4      152.7      1893.3    -1563.3    722.1       shift
scan                           out  u_slice_4  4     2.07      16.9    18.1       62.0       957.2     -627.2     214.0       shift
scan                           out  u_slice_5  4     6.58      28.4    60.7       87.3       1611.5    -1281.5    554.1       shift
scan                           out  u_slice_6  4     1.77      12.9    13.4       49.9       1037.6    -707.6     292.9       shift
scan                           out  u_slice_7  4     5.93      28.5    60.7       93.7       1923.3    -1593.3    661.7       shift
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
their late budget and 7 their early budget, 38 rows in all, with the worst
late margin -109.0 ps (``flush_start`` to ``u_slice_0``, then -98.6 ps on
the fill responses to the same slice) and the worst early margin -61.6 ps
(table requests from ``u_slice_4``). Four causes add up:

* The slices see their clock up to 37.3 ps early at SS, which takes that
  much from every input and adds it to the top's hold requirement on every
  output. The early misses are all outputs of near slices, at SS.
* The 256-bit fill fanout reaches the slices of column 0 through a buffer
  tree behind the fill registers. The fill data arrive at ``u_slice_0`` up
  to 428.6 ps after the reference, though the last wire takes only 34.9 ps
  of it.
* The legs to the far sites and to the east column are longer and more
  loaded than the plan assumed. Their worst wire delay is 131.0 ps and
  their worst slew 396.0 ps (the fill responses into ``u_slice_3``, over the
  slew limit and open in ``signoff/pending``).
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
scan rows miss the 330 ps budget by up to 1,593 ps. The shift clock is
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
and its slew only by the sign-off, which finds it within the limit (run
record *signoff-final*).
