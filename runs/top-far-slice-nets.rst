top-far-slice-nets
==================

With the slice flow's first view (114.696 x 149.850 um) the die grew to
380.2 x 763.4 um, and the placed top, timed on placement estimates, met the
clock while its global route did not. The same netlist (44,118 cells) was
then placed in several ways and timed on both estimates, to find where the
global route loses the time.

The worst paths on the global routes all ended at the far north slice:

::

   Startpoint: u_record_crossbar.g_slice[0].link_data[7]$_DFF_P_
   Endpoint: u_slice_0 (rising edge-triggered flip-flop clocked by clk)
     1   51.5  157.4   99.9  484.6 ^ rebuffer4609/Y (BUFx3_ASAP7_75t_L)
                820.0  270.7  755.4 ^ u_slice_0/rec_data[7] (attribution_slice)
                            -265.0   slack (VIOLATED)

The repair had put a buffer where the wire crosses slice 1. No row lies
there, so the buffer was legalized into the branch at (133.4, 584.0) um, and
the global route then ran from it west along the 10 um channel between the
north slices, in a zigzag through the crowded pin row of slice 0 (149% of
what detailed routing can fill). The far south slices lost less, because a
buffer over a south slice lands in the spine above it.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS (ps)
     - Global route WNS / TNS (ps)
   * - repair free, fences at the south head and hint ports
     - -78.2 / -5,189
     - -662.9 / -15,740
   * - repair free, fence at the hint port
     - -78.2 / -7,785
     - -340.2 / -10,710
   * - repair free, no fences
     - 10.0 / 0
     - -265.0 / -6,882
   * - every far slice net unbuffered
     - -699.0 / -2,640
     - -104.8 / -409
   * - the same with fences for the link registers and fill banks
     - -655.5 / -49,803
     - -306.1 / -95,828
   * - only two-pin far slice nets unbuffered
     - 10.4 / 0
     - -392.4 / -5,909
   * - far slice nets unbuffered but for the west fill bus
     - -65.5 / -514
     - -41.5 / -307

Fences pulled the port registers away from the deep logic behind them (the
head ingress computes the tenant lookup, the hash and the queue space in the
cycle after the port register, and the hint port's spare flag loops through
the merge arbiter), so they were dropped. Unbuffered legs were best on the
global routes, but placement estimates time them with the mean wire of the
platform, two and a half times M7's resistance, and their weak drivers broke
the slew limit: 885 pins on the global routes with the next netlist (35,261
cells) and slice view (117.828 x 153.900 um).

The placement now puts a repeater (BUFx4f) for every far slice pin in the
first spine row beyond the near slice, in line with the pin, and keeps only
the leg over the near slice free of buffers. At first the global placement
moved the repeaters with the other cells: half of them ended more than
170 um from their pin, and 227 of slice 0's in the branch. Holding them in
place during global placement and freeing them for legalization kept every
one within 166 to 197 um of its pin. On the 35,261-cell netlist:

.. list-table::
   :header-rows: 1

   * - Far slice nets
     - Placement WNS / TNS (ps)
     - Global route WNS / TNS (ps)
     - Slew violations (placement, global route)
   * - unbuffered
     - -4.0 / -12
     - 1.3 / 0
     - 2,210, 885
   * - repeater placed with the other cells
     - -35.7 / -376
     - -44.4 / -44
     - 808, 385
   * - repeater held at the spine edge
     - -56.8 / -511
     - -7.8 / -22
     - 204, 256

The slack moves by tens of picoseconds from run to run (a 0.05 um move of the
notch pins alone took one placement from -7.6 to -22.8 ps), so the choice
rests on the slew violations and the routes, not on the last picoseconds.
The worst placement paths are now the hint outputs at the north edge, which
the placement estimate times with the platform's mean wire, two and a half
times M7's resistance. On the global routes the worst of them misses by
0.2 ps, and the worst path of all (-7.8 ps) runs from a slice's hint queue
to the hint port register. Of the 256 slew
violations left, 44 are at repeater inputs behind the slice's own output
buffers and about 200 on the south head nets (run ``top-south-heads``).
Neither the clock tree nor the router has run on this floorplan.
