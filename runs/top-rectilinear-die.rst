top-rectilinear-die
===================

Before the top's floorplan was written, a small test design (the platform's
``gcd``, synthesized at SS) was taken through floorplan, power grid,
placement and detailed routing on an L-shaped die of 30 x 30 um whose
northeast quarter was cut away, to find out whether the router takes a
rectilinear die.

``initialize_floorplan`` took the die and the core as polygons. The rows,
the taps and the power grid straps stopped at the notch, placement stayed out
of it, and OpenROAD read the DEF back and drew the L. The router counts the
notch as an obstruction, so ports placed on a notch edge by ``place_pins
-notch_edges`` shorted against it:

::

   [WARNING PPL-0305] 3 pin(s) stand at a notch of the die, where check_drc marks them.
   [WARNING DRT-9950] 6 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: clk). No wire mends them.

The notch pins were then placed one by one with ``place_pin``, on track and
set back from the notch edge.

.. list-table::
   :header-rows: 1

   * - Pin clearance to the notch
     - Router violations at the notch
   * - 0 (on the edge)
     - 6 (short and end-of-line spacing, M5)
   * - 0.05 um
     - 48 (metal spacing, M4 and M5)
   * - 0.1 um
     - 0

The top therefore keeps the L-shaped die, and its floorplan places the table
ports 0.1 um inside the notch edges. The clearance was shown on the test
design only; the top has not been routed yet.
