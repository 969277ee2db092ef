top-south-repeaters
===================

The nets of heads 4 to 7 ran unbuffered from their pins on the south edge up
a 10 um channel to the first cell in the spine (run ``top-south-heads``).
With the slice at 153.9 um that run is about 330 um, and the global route
of run ``top-place`` left about 200 pins on these nets over the 320 ps slew
limit. The fix keeps the channels at 10 um and cuts every south head net
(the 50 record bits, the valid and the ready of each head, 208 nets) into
two legs with one repeater where its channel crosses the channel between
the two south tiers, at mid-height.

Design
------

Each crossing is a 10 x 10 um square between four slices. The floorplan
gives it 21 rows in a field 6 x 6 um, 2 um inside the square, and makes that
field an exclusive region whose group takes only the repeaters of its two
heads. The placement inserts one repeater (BUFx4f, which the repair may
resize) per net in the field, and a second one in the first spine rows at
the channel's mouth, in line with the channel. Both legs in the channel are
set don't-touch and kept on M5 to M7, so no other cell can enter the
channel and the repair buffers only the spine side. The rest of the
channels hold no cell and no M5 to M7 strap.

The field needs a supply without straps in the rest of the channel. The
M8 straps are paired, ground and supply 1.0 um apart, and the pair is
centred on the channel between the tiers, so both cross every field. The
cell grid keeps its M5, M6 and M7 pieces inside the crossing, at least
1 um from its edges, and the M7 straps are shifted on their track pitch until one strap
of each supply lies inside every such box (an offset of 1.088 um from the
core edge).

The wire values are the platform's layer values, which the estimates and
the global-route timing use:

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
   * - M5
     - 19.3
     - 0.172
   * - M7
     - 12.5
     - 0.147

A run of 330 um on M7 is 4.1 kOhm and 49 fF of wire alone (76 fF with the
coupling to its neighbours in the channel, as ``report_net`` measured in
run ``top-south-heads``). Halving the run quarters its RC product, so each
leg of about 165 um is 2.1 kOhm and 24 fF.

Before and after
----------------

Both columns come from the final placement (run ``top-scan-place``), routed
globally afresh in one session each. For the "before" column both
repeaters of every net were removed and the pin joined again to its spine
net. Slews are the worst of rise and fall at the end of a leg (a cell's
input or a ready pin), and lengths are global-route lengths. The placement
run's own report gave +49.2 and +34.1 ps for the paths of the last two
rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (one leg)
     - After (two legs)
   * - wire length per leg (um)
     - 333 to 428, median 341
     - 160 to 198, median 169
   * - slew at the end of a leg (ps)
     - median 493, worst 1,006
     - median 147, worst 232
   * - pins over 320 ps
     - 209 of 214
     - 0 of 416
   * - worst head input path (ps)
     - -47.9
     - +46.7
   * - worst ready output path (ps)
     - -186.8
     - +33.4
   * - failing endpoints on these paths
     - 4
     - 0

The worst paths before and after, with the load, the slew and the delay of
each stage:

::

   before  head7_valid (in)                              67.8 fF  202.5   38.0  368.0
           remap26207/Y (INVx2_ASAP7_75t_SL)             14.0 fF  210.8  296.2  664.2
           ...
           g_head[7].u_ingress.port_valid$_DFF_P_/D                              748.1   -47.9 slack
   after   head6_valid (in)                              31.7 fF   96.3   35.0  365.0
           south_repeater_155/Y (BUFx5_ASAP7_75t_SL)     31.2 fF   64.4  113.7  478.7
           south_mouth_155/Y (BUFx2_ASAP7_75t_SL)        11.0 fF   52.7   91.2  569.9
           ...
           g_head[6].u_ingress.port_valid$_DFF_P_/D                              658.5   +46.7 slack

   before  g_head[6].u_ingress.head_ready$_DFF_P_/QN      9.2 fF   86.4   80.7   80.7
           _38011_/Y (INVx1_ASAP7_75t_SL)                76.4 fF  840.7  292.2  372.9
           head6_ready (out)                                     1006.5  202.6  575.5  -186.8 slack
   after   g_head[6].u_ingress.head_ready$_DFF_P_/QN      8.9 fF   84.4   79.7   79.7
           _38011_/Y (INVx1_ASAP7_75t_SL)                11.1 fF  130.7   77.7  157.4
           south_mouth_104/Y (BUFx12_ASAP7_75t_SL)       34.3 fF   37.5   51.8  209.2
           south_repeater_104/Y (BUFx3_ASAP7_75t_SL)     37.3 fF  142.1   96.2  305.4
           head6_ready (out)                                      200.5   49.9  355.3   +33.4 slack

Before, the first spine cell took about 300 ps behind the slow edge of the
unbuffered run. The margin left on the inputs is smaller than on the
outputs because the port registers of heads 6 and 7 are spread up to 120 um
west of their channel, towards the crossbar, and those of every south head
up to 90 um north of the channel mouth, and the repair buffers those
stretches in the spine.

Failed steps
------------

These steps ran on the previous netlist of the top (34,835 cells), with
the scan flops in. The first version had only the crossing repeater, with
both legs don't-touch. The spine leg of ``head6_ready`` then ran from an INVx1 in the
middle of the spine, 115 um west of the channel, to the crossing, and the
placement estimate gave -253.7 ps. Freeing the spine leg from the start made
global placement stop with an internal error, because the timing repair
inside it placed a buffer into the field's group. Freed after global
placement, the leg was buffered, but every buffer that the repair put behind
a crossing repeater joined the repeater's group and was legalized into the
field (167 such buffers), and head 7's inputs crossed seven BUFx2 on their
way to their registers (-75.6 ps on the global routes). The mouth repeater
ended both problems, because the field's repeaters then drive only the
don't-touch legs.

The check (``make top-check``) now holds each crossing to its plan (run
``top-check-bad-input``). The slews and timing above are global-route
estimates with ideal clocks. The nets have not been routed in detail or
extracted yet.
