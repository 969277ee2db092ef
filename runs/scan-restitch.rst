scan-restitch
=============

The stitch stage orders the chains by place alone, before the clock tree
exists, so most links join flops under different leaf buffers. The hold
repair of the clock tree stage then pads those links for the skew between
their branches (run *cells-by-function*, section Hold buffers on scan links
between clock leaves). The clock tree stage of both levels now stitches
every chain again right after ``clock_tree_synthesis``, before any repair,
with ``restitch_by_leaf`` in ``flow/scan_chains.tcl``.

Change
------

The step reads the listing that the stitch stage wrote and traces each
chain in the database from its scan input. It stops if a chain does not
take the listed flops or if a link is not one net from QN to SI. Each chain
keeps its ports, its two port buffers and its flops, so the lengths and the
clock of every chain stay as they were, and each stage still inverts. The
flops are grouped by the leaf net on their clock pin. From the input port
buffer the chain takes one leaf at a time and walks it from flop to nearest
flop. The next leaf is the nearest of those that the old order reaches
within 200 flops of the first leaf not yet taken, which keeps the end of the
chain near its old end. At the top a chain that would end on a
synchronizer's first stage ends instead on the last flop before it that is
not one. The SI pins move with odb, no cell is added, each chain is
traced again, and ``scan_chains.txt`` is written in the new order.

A second run of the clock tree stage reads the stitched database against
the new listing, so only the set of flops in each chain is compared. On a
copy of the slice listing with a flop exchanged between ``scan_0`` and
``scan_1``, and on one with a flop line missing, the step stopped with
(listing path shortened)::

    restitch: scan_0 in the database ends at 'scan_out[0]' after 3001 flops, not as <listing> lists it
    restitch: <listing> lists 3000 flops in scan_0, not 3001

Results
-------

The clock tree stage of each level ran twice on copies of stitched
checkpoints of the present flow, without and with the new step, each on
three threads. The first run of each level gave the same figures as the
flow's own run from the same checkpoint. The slice ran from a copy of its
settings with another build folder, and the top from ``TOP_BUILD``. Hold
buffers are counted by their repair names. A hold buffer is on a scan link
when it lies between an SI pin and the scan flop that drives it.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - hold buffers inserted (setup repair, hold repair)
     - 2,873 (42, 2,831)
     - 1,440 (29, 1,411)
     - 4,782 (34, 4,748)
     - 2,375 (36, 2,339)
   * - hold buffers on scan links between leaves, within leaves
     - 1,708, 46
     - 197, 50
     - 2,885, 51
     - 326, 109
   * - links between leaves, of all links
     - 7,279 of 12,000
     - 1,054 of 12,000
     - 11,742 of 16,422
     - 1,411 of 16,422
   * - length of the flop to flop links (um)
     - 22,616
     - 42,568
     - 24,081
     - 43,710
   * - WNS and hold before the repairs (ps)
     - -14.1, -21.1
     - -17.3, -21.1
     - -447.4, -41.0
     - -689.1, -41.0
   * - WNS, TNS and hold at the end (ps)
     - 21.3, 0, 9.8
     - 12.0, 0, 9.3
     - -75.4, -4,531.0, 6.0
     - -75.7, -5,725.3, 5.1
   * - chain lengths
     - 4 x 3,001
     - 4 x 3,001
     - 4 x 4,066, 163
     - 4 x 4,066, 163

The stage inserts half as many hold buffers at both levels, and the
buffers on scan links drop from 1,754 to 247 in the slice and from 2,936
to 435 at the top. The stage's log reads::

    restitch: scan_0, 3001 flops on 213 leaves, 1751 links between leaves before and 212 after, links 5521 um before and 9592 um after
    restitch: scan_35, 4066 flops on 499 leaves, 2991 links between leaves before and 498 after, links 6478 um before and 12799 um after

The scan links are about 1.8 times as long. The leaves behind clock gates
overlap, and in the slice the bounding boxes of the 621 leaf nets add up to
14 times the core area, so a chain that finishes one leaf before the next
passes over the flops of other leaves. Three other orders were run. Leaves
in the mean order of their flops gave 57,297 um in the slice. Taking always
the nearest leaf gave about the present length but left stray leaves for
the chain ends, and the setup repair of the slice started at -239.0 ps on
``scan_out[1]``. Keeping the leaf nearest each scan output buffer for the
end gave a 293 um link at the top, where three of the output buffers lie
380 to 530 um from their chains.

At the top the worst setup paths run from ``hint_ready`` to the hint port
registers both before and after. Timed again in a session of their own,
those paths fail at 67 endpoints with -5,081.5 ps in all before and at 66
with -5,380.5 ps after. The other failing endpoints grew from 3 (-34.8 ps)
to 45 (-457.9 ps). They are the ``hint_data`` and ``hint_valid`` outputs,
the inputs of heads 4 to 7, the head port registers into their queue
gates, a head queue count into the crossbar and three nets into
``u_slice_0``. The setup repair, which started from 632 failing endpoints
in place of 462, sized their repeaters differently, for example::

    u_hint_merge.u_hint_port.out_data[63] -> hint_data[63]
      before  four BUFx6f and a BUFx6f slew buffer             +21.6 ps
      after   four BUFx3 and a BUFx3 slew buffer               -23.5 ps
    u_config_registers.flush_start -> u_slice_0/flush_start
      before  seven BUFx6f                                     +80.1 ps
      after   five BUFx2 and a BUFx3                           -27.1 ps

In the slice the hold repair reaches its 10 ps margin in both runs, and
the legalization after it leaves 9.8 ps before and 9.3 ps after. At the top
it stops short of the margin in both, at 6.0 ps before and 5.1 ps after,
with an SI pin as the worst end each time.

Checks
------

The slice's floorplan check traced the chains of its clock tree database
(through a link named ``restitched.odb``, since it traces only a stitched
or final database)::

    check: 4 chains of 3001, 3001, 3001, 3001 flops
    check: pass

The top's check on its clock tree database passed every check, among them
``chain_32`` to ``chain_36`` and ``chains_clk 16264 of 16264 scan flops on
chains``. A trace of each chain gave the order of the new listing at both
levels, and the order of the stitch stage's listing in no chain.

The scan shift script ran with the arguments of ``make scan-shift`` on
netlists written from the two clock tree databases, the top over eight
copies of the new slice netlist. All 4 slice chains (12,004 flops) and all
37 top chains (112,459 flops) passed. The harness checks the length and
polarity of each chain, not the order of its flops.

Not run
-------

Neither level was routed, extracted or signed off with the new order, so
the routing stage's hold repair and the whole-flow estimate of run
*cells-by-function* are unchecked. The top ran over the slice views of the
last full slice run, not over a slice rebuilt with the new order.
