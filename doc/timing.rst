==============
Timing closure
==============

Restharrow-HAT is closed at two levels. The attribution slice is hardened
once and signed off alone against its port budgets (*Slice port budgets*).
The top is signed off with its eight slice instances read through the
slice's timing views, so its own sign-off sees a slice only at its pins.
Flat timing closes the gap between the two. It times the assembled design
from the final netlists and the extracted parasitics of both levels, so
that every path inside a slice instance, across a slice boundary and
through the spine is timed with the wires and the clock tree that it has on
the layout. The design is closed when both sign-off runs pass and flat
timing meets in both modes at both corners.

Running flat timing
===================

You run flat timing with ``make flat-timing``. It runs one timing session
for each mode (``func``, ``shift``) and corner (``SS``, ``FF``), one after
another, and then the summary. A session reads the following.

.. list-table::
   :header-rows: 1

   * - Input
     - Default
     - Variable
   * - top's final netlist
     - ``build/signoff/restharrow_hat/layout/final.v``
     - ``TOP_FINAL``
   * - slice's final netlist
     - ``build/signoff/attribution_slice/layout/final.v``
     - ``SLICE_FINAL``
   * - top's parasitics, ``SS.spef`` and ``FF.spef``
     - ``build/signoff/restharrow_hat/parasitics``
     - ``TOP_SPEF_DIR``
   * - slice's parasitics, ``SS.spef`` and ``FF.spef``
     - ``build/signoff/attribution_slice/parasitics``
     - ``SLICE_SPEF_DIR``
   * - constraints of the mode
     - ``constraints/restharrow_hat/func.sdc`` or ``shift.sdc``
     -
   * - cells of the corner
     - the ASAP7 RVT, LVT and SLVT libraries, and the register files'
       typical view
     -

The netlists and parasitics are those that the sign-off runs of the two
levels wrote, so flat timing sees the layouts that were signed off. The
top's netlist is linked over the slice's, so each of the eight instances
holds the slice's own cells. The session reads the top's SPEF and then the
slice's SPEF once for each instance, with ``read_spef -path`` and the
instance name. A net that crosses a slice pin gets its wire outside the
slice from the top's file and inside it from the slice's. With the top's
file alone 5,389 drivers are partly annotated, and with every slice's file
read none is. The sign-off extraction has one set of RC rules for
ASAP7, so the SS and FF files hold the same parasitics, and the corner
changes only the cell libraries.

The sessions run in OpenSTA (``sta``), the timer that the sign-off command
runs. The router's own timer captures an output budget at the early clock
arrival of its reference pin and credits the clock path that the launch
shares with that pin, while OpenSTA captures it at the reference pin's late
arrival. On the top's netlist and parasitics alone, ``head6_ready`` read
-25.4 ps in the router's timer and +12.0 ps in OpenSTA, so a flat run in
the router's timer would not compare with the top's sign-off (run record
*flat-timing*).

OpenSTA passes no rising edge through a clock gate whose scan enable is
held at 1, so in the shift mode it would leave every register behind a
clock gate without a clock. The session therefore reads the kit's
sequential libraries through a copy in its own folder, in which the
condition on the clock gates' arcs to the gated clock is taken off, as the
sign-off runs do. The copy differs from the kit in those ten lines of each
library alone.

The following variables set where and how the sessions run.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLAT_DIR``
     - ``build/flat``
     - folder of the sessions and the summary
   * - ``FLAT_CPUS``
     - ``12-14``
     - CPUs that the sessions are pinned to
   * - ``FLAT_THREADS``
     - 3
     - thread count of each session
   * - ``FLAT_TIMER``
     - ``sta``
     - the timer

For example, you time a copy of the inputs in a folder of your own with::

    make flat-timing FLAT_DIR=build/mine/flat FLAT_CPUS=12-14 \
      SLICE_FINAL=build/mine/slice/final.v SLICE_SPEF_DIR=build/mine/slice \
      TOP_FINAL=build/mine/top/final.v TOP_SPEF_DIR=build/mine/top

A session takes about 18 minutes on three threads and 14 GB of memory.
Reading the constraints, the first full timing and the queries by group
take most of it. Each session writes the following files into its own
folder, such as ``build/flat/func_SS``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``figures.txt``
     - the session's figures, which the summary reads, written last so that
       a session that stops leaves none
   * - ``groups/GROUP_SIDE.rpt``
     - the worst path of each group, setup and hold
   * - ``setup_paths.rpt``, ``hold_paths.rpt``
     - the 20 worst paths of each clock
   * - ``unannotated.txt``
     - every driver without parasitics, with its level, cause, cell and net
   * - ``arrivals.txt``
     - the early and late clock arrival at every register clock pin
   * - ``constraints.sdc``
     - the constraints as the session read them
   * - ``liberty/``
     - the sequential libraries as the session read them
   * - ``session.log``
     - the log, whose progress lines begin with ``flat:``

The summary goes to ``summary.txt`` in ``FLAT_DIR``. ``make skew`` prints
the skew part alone, and ``make flat-table`` prints the table of figures
by group below in reStructuredText.

Port reference
==============

The top's port budgets count from the clock arrival at one register, the
one nearest the mean clock arrival at the registers, which the constraints
find when they are read with the clock tree built. In the top's sign-off
run the slices are timing views, so that mean is taken over the spine's
registers alone, 16,264 flops on ``clk``. A flat session also holds the
96,032 flops of the slices, and the mean over both levels lies 53 ps
earlier at SS (501.3 ps against 554.5 ps), so port paths timed against it
do not compare with the top's sign-off.

The session therefore disables the timing arcs of the first cell on each
slice's clock pin (``clkbuf_0_clk``) while it reads the constraints, and
enables them again before it times anything. The slice registers then see
no clock while the reference is chosen, so it is chosen among the top's
own registers by the same rule as in the top's sign-off. The constraint
files are read unchanged. The session finds the reference pins in the
constraints as read, and the summary fails when a reference pin's clock
arrival (the midpoint of its early and late arrival) lies more than 1 ps
from the mean over the top's registers.

In the run below the flat sessions chose the same reference pins as the
top's sign-off run at both corners. At SS they are
``u_record_crossbar.g_slice[0].credits[2]`` for ``clk`` and
``u_config_axi.request_address[4]`` for ``s_axi_aclk``.

Groups
======

Every timed path belongs to a group by where it starts and where it ends.

.. list-table::
   :header-rows: 1

   * - Group
     - Starts at
     - Ends at
   * - input ports
     - an input port other than the clocks
     - any endpoint
   * - output ports
     - any startpoint
     - an output port
   * - spine
     - a register of the top
     - a register of the top
   * - top to slice
     - a register of the top
     - a register in a slice
   * - slice to top
     - a register in a slice
     - a register of the top
   * - slice to slice
     - a register in one slice
     - a register in another slice
   * - inside ``u_slice_N``
     - a register in ``u_slice_N``
     - a register in ``u_slice_N``

Registers include the register files, and endpoints include the enables of
the clock gates. The
session queries each start (the inputs, the top's cells, each slice's
cells) for setup and for hold, and every query returns the worst path from
that start to each endpoint that it reaches. The endpoints then give the
worst path of each group exactly, so no path hides behind a fixed list
length or behind a worse path of another group. The summary also checks
that the worst slack of the groups equals the worst slack of the design,
which holds only when every path lies in some group.

Parasitics
==========

Every driver that has a load reads its parasitics. The session lists each
driver without parasitics in ``unannotated.txt`` and sorts it by cause. On
the layouts of run record *release-1.4* there are 207 at each mode and
corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Drivers
     - Cause
   * - top
     - 47
     - ``CON`` outputs of full adders whose sum output alone is used, on
       nets without a load, one of them unconnected
   * - each slice instance
     - 4
     - ``SN`` outputs of full adders, unconnected
   * - each slice instance
     - 6
     - ``CON`` outputs of full adders, two unconnected and four on nets
       without a load
   * - each slice instance
     - 10
     - ``rdata_out[54]`` to ``rdata_out[63]`` of the tag memory, which the
       two 27-bit tags of a set leave unused

These drivers have no wire, so the extraction writes nothing for them, and
they see no load. Note that an unloaded ``CON`` output
still sets the delay of its cell's ``SN`` output, and with no load and no
wire its zero load is exact. A driver with loads and no parasitics, or
with a part of its net missing, fails the summary.

Verdict
=======

The summary passes only when all four sessions can be read and none of the
following holds in any of them:

- a group has negative setup or hold slack,
- a group other than slice to slice has no path,
- the worst slack of the groups differs from the worst slack of the design,
- a reference pin lies more than 1 ps from the mean of the top's registers,
- a driver with loads has no parasitics,
- the spread of clock arrival over every register of both levels exceeds
  the specification's 120 ps.

Figures by group
================

The table below is the output of ``make flat-table`` after ``make
flat-timing`` of run record *release-1.4*, which timed the layouts of
commit ``e51d9f0`` at both levels. Each figure is the worst slack of the
group in picoseconds. You refresh it from a new run with the same command.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, func SS (ps)
     - Hold, func SS (ps)
     - Setup, func FF (ps)
     - Hold, func FF (ps)
     - Setup, shift SS (ps)
     - Hold, shift SS (ps)
     - Setup, shift FF (ps)
     - Hold, shift FF (ps)
   * - Input ports
     - 31.3
     - 36.3
     - 148.1
     - 11.0
     - 90.9
     - 36.3
     - 217.8
     - 11.0
   * - Output ports
     - 96.0
     - 129.1
     - 176.7
     - 58.1
     - 8505.5
     - 129.1
     - 8901.3
     - 58.1
   * - Spine
     - 45.0
     - 21.1
     - 298.7
     - 9.8
     - 9194.6
     - 21.1
     - 9557.3
     - 9.8
   * - Top to slice
     - 103.6
     - 149.7
     - 346.5
     - 61.0
     - 9362.9
     - 149.7
     - 9605.8
     - 61.0
   * - Slice to top
     - 129.0
     - 65.0
     - 331.9
     - 34.0
     - 9388.3
     - 65.0
     - 9591.2
     - 34.0
   * - Slice to slice
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - Inside u_slice_0
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_1
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_2
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_3
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_4
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_5
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_6
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9
   * - Inside u_slice_7
     - 13.1
     - 25.4
     - 197.6
     - 11.9
     - 9272.4
     - 25.4
     - 9456.9
     - 11.9

Every group meets setup and hold in both modes at SS and FF. The worst
setup is inside each slice instance at func SS (+13.1 ps, from a register
file's ``rdata_out[49]`` into ``merge_delta[177]``), as in the slice's own
sign-off, and the worst hold is in the spine at FF (+9.8 ps, a scan link
between two fill data registers of the table port), which equals the top's
own sign-off. The eight slice instances agree within 0.1 ps in every mode
and corner. No path runs from one slice into another. The spread of clock
arrival over every register of both levels is 49.5 ps at SS and 45.9 ps at
FF, against 120 ps. 207 drivers have no parasitics, none of them with a
load.
