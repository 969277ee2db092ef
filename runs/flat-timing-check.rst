flat-timing-check
=================

This record holds the checks of the flat timing scripts on bad inputs. The
version that times by group in OpenSTA was checked on copies of the
sign-off runs' files of run record *flat-timing*, and the first version on
stand-ins, before either level was routed.

Timing by group
---------------

With no slice SPEF, make stops before the first session, and a session run
on its own stops at its input check. Both end with a non-zero exit code::

   make: *** No rule to make target '.../none/SS.spef', needed by '.../missing/func_SS/figures.txt'.  Stop.
   flat: missing input .../none/SS.spef

One func SS session was run with the core clock at 700.0 ps in a copy of the
functional SDC, and with the slice's SPEF cut after its first 1,000 nets.
The three other sessions of the good run were put beside it, and the
summary exited with 1::

   flat-summary: FAIL func at SS: setup of group input ports at -71.7 ps, 109 endpoints, worst g_head[7].u_ingress.port_record[5]$_DFF_P_/D
   flat-summary: FAIL func at SS: setup of group output ports at -30.6 ps, 8 endpoints, worst head6_ready
   flat-summary: FAIL func at SS: setup of group spine at -710.4 ps, 423 endpoints, worst u_config_registers.response_data[22]$_DFFE_PP_/D
   flat-summary: FAIL func at SS: setup of group top to slice at -80.3 ps, 44 endpoints, worst u_slice_3/response_data[66]$_DFF_P_/D
   flat-summary: FAIL func at SS: hold of group slice to top at -120.4 ps, 1850 endpoints, worst u_table_port.g_request[4].u_queue.g_entry[0].stored[110]$_DFF_P_/D
   flat-summary: FAIL func at SS: 540000 drivers with loads lack parasitics
   flat-summary: FAIL skew over 120 ps in func at SS

The groups inside the slices kept +0.9 ps of setup there, because the cut
SPEF took most of the slices' wire away. The spine misses by 710.4 ps on a
path from ``s_axi_aclk`` into ``clk``, whose edges come within 14.2 ps of
each other once the core clock is no longer half the configuration
clock's period.

The first shift sessions read the kit's sequential libraries unchanged, and
66,503 registers behind clock gates had no clock. The summary refused the
session (see run record *flat-timing*)::

   flat-summary: FAIL .../shift_SS/arrivals.txt:5: no clock arrival at g_head[0].u_ingress.g_queue[0].g_entry[0].stored[0]$_DFF_P_/CLK ('---' '---')

In copies of the good run's figures, one figure at a time was made wrong.
Each summary exited with 1 and named the fault, beside the real miss of the
input ports::

   reference pin's early arrival 480.00 ps at func SS:
   flat-summary: FAIL func at SS: the clk port budgets count from 534.0 ps, the top's registers' mean is 554.5 ps
   worst setup slack of the design -40.0 ps at func SS:
   flat-summary: FAIL func at SS: setup worst slack -40.0 ps, but -31.0 in the groups
   no hold path in the spine at func FF:
   flat-summary: FAIL func at FF: hold of group spine has no path
   a group line without its endpoint at shift SS:
   flat-summary: FAIL .../unparsed/shift_SS/figures.txt:41: cannot parse group_inside_u_slice_5_setup '9269.6 0 only-one-name'
   flat-summary: FAIL 1 of 4 sessions cannot be read

No input triggered the session's own stops for a netlist without slice
instances, a slice clock pin without a cell, more than one reference pin on
a clock, a reference pin without a clock arrival, an annotation report that
cannot be read, a library without the clock gate condition or an endpoint
count above its limit.

First version, on stand-ins
---------------------------

Flat timing (``make flat-timing``) links the top's final netlist over the
slice's, reads the top's SPEF and the slice's SPEF once for each of the
eight instances (``read_spef -path``), and times both modes at SS and FF
with propagated clocks, one session each. The summary then gives the slack
of each session, the worst paths across the slice boundary and the spread
of clock arrival over every register of both levels. ``make skew`` prints
the skew part alone. Neither level was routed when the scripts were
written, so they were run on stand-ins in the build folder, and the
figures below are no sign-off result.

Stand-ins
~~~~~~~~~

The placed databases of both levels were given a clock tree by the
router's tree builder with its default settings, the slice first and then
the top against a timing view written from the slice with its tree. Each
level's netlist was written from that database, and its parasitics were
estimated from the placement and written as SPEF. The same SPEF served
for FF, since the kit has one set of extraction rules. The register files
have a typical view only, so their figures are estimates.

The placed top holds 208 inner nets that carry the name of a port that
they are not on. For example, the net ``head4_record[0]`` runs from
``south_mouth_1`` to the head's input register, while the port
``head4_record[0]`` is on ``south_port_leg_1``. A netlist written from the
DEF keeps these names, and Verilog then joins each such net to its port,
so the linked netlist has two drivers on the net::

   [WARNING STA-3491] south_mouth_1/Y and head4_record[0] both drive net head4_record[0] at all times.
   [WARNING STA-3490] south_repeater_0/Y and _38095_/Y both drive net south_port_leg_0 at all times.
   [WARNING STA-9702] Nothing drives 204 net(s) that are read, first south_port_leg_1.

The stand-in renamed those nets before it wrote the netlist and the SPEF.
The top's flow must rename them before its final netlist is written, or
flat timing will time a wrong netlist.

On the stand-ins a session took 20 s and 2.5 GB on three threads, and all
four with the summary took 75 s. Every boundary net gets wire capacitance
from both files. A net from the top's fill data into slice 4 had
0.649 fF from the top's SPEF and 0.921 fF after the slice's was read too.

Results on the stand-ins
~~~~~~~~~~~~~~~~~~~~~~~~

::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  boundary setup  boundary hold  unannotated
   func   SS         -255.1      -4836.8     -269.3     -27929.2           -37.1           47.3       123199
   func   FF          -73.2       -101.9     -136.2      -8879.9           218.6          -12.9       123199
   shift  SS         -257.3       -508.1     -269.4     -29181.1          9201.3           47.3       123199
   shift  FF            4.0          0.0     -136.2     -14255.6          9471.8          -12.9       123199

   mode   corner      clk  s_axi_aclk     both  verdict
   func   SS         98.7         2.5    332.3  FAIL
   func   FF        123.9         5.4    235.9  FAIL

   flat-summary: FAIL skew over 120 ps in func at SS, func at FF, shift at SS, shift at FF

The skew fails for two causes that the stand-in tree has and the final
tree must not have. The tree builder balanced each clock alone, so the
registers of ``s_axi_aclk`` are clocked at 262 ps and those of ``clk``
between 495 and 594 ps at SS. Because the two clocks have aligned edges at
the pins, they are judged together. At FF the slices 3, 5 and 7 are
clocked about 80 ps after the top's registers, because the top's tree was
balanced against the slice's slow view. Most unannotated drivers are tie
cells, one for each scan input until the chains are stitched, which the
estimate leaves out.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

With no FF SPEF in the top's parasitics folder, make stops at the first FF
session, and that session, run on its own, stops too::

   make: *** No rule to make target 'build/flat_dev/no_ff_spef/FF.spef', needed by 'build/flat_dev/flat_missing/func_FF/figures.txt'.  Stop.
   flat: missing input build/flat_dev/no_ff_spef/FF.spef

Both end with a non-zero exit code. With the SPEF in place the same session
ran to the end::

   flat: func at FF
   flat: 8 instances of attribution_slice
   flat: 112368 register clock pins on clk
   flat: 163 register clock pins on s_axi_aclk
   flat: setup -73.2 ps, hold -136.2 ps, boundary setup 218.6 ps, hold -12.9 ps

In a copy of the session outputs, one slice register was given no clock
arrival and the hold figure was taken out of another session. The summary
read none of the numbers and exited with 1::

   flat-summary: FAIL .../func_SS/arrivals.txt:80763: no clock arrival at u_slice_6/absorb_next$_SDFF_PP0_/CLK ('---' '---')
   flat-summary: FAIL .../shift_FF/figures.txt: no hold_worst_slack
   flat-summary: FAIL 2 of 4 sessions cannot be read

In a second copy, every register of slice 1 was clocked 150 ps later at
func SS.

.. list-table::
   :header-rows: 1

   * - func at SS
     - clk (ps)
     - both clocks (ps)
     - latest register
   * - stand-in
     - 98.7
     - 332.3
     - ``u_slice_3/g_pending[1].g_page[5].stored[53]``
   * - slice 1 150 ps later
     - 186.7
     - 420.3
     - ``u_slice_1/g_pending[1].g_page[5].stored[53]``

Not checked
-----------

A passing verdict of the whole summary has not been seen on a real layout,
because the top's input ports miss. A negative group inside a slice was not
seen either, since the cut SPEF made the slices faster than the clock took
away. The skew verdict passed on the routed layouts (run record
*flat-timing*). The sign-off extraction writes the divider as ``/``, and
``read_spef -path`` reached every loaded net of the slices. Separate SS and
FF parasitics remain untried, since the sign-off extraction writes one set.
