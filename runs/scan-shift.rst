scan-shift
==========

The scan shift simulation (``make scan-shift``) holds scan enable high,
shifts a stream into every scan input of a level's netlist and compares each
scan output with the stream delayed by the chain length that the level's
chain listing gives. Every stage is an SDFH flop with only a QN output, so a
chain of odd length inverts. The stream is a flush of zeros, a single one,
more zeros, a random word as long as the longest chain plus 256 bits, and
zeros again, 4L + 449 clocks in all for a longest chain of L.
The clock at which the single one leaves a chain gives its measured length,
which must equal the listed one, and every strobed bit after the first L
clocks must match. Both clocks run from one 100 MHz source. Functional
inputs float, so a chain that depends on them shows unknown bits.

Verilator could not be used. The kit's flops are primitives, and there a
flop can take the new value of the flop before it on the same edge. On the
stitched slice it measured 1403, 1439, 1443 and 1406 for chains
of 3001, so the runs use the four-state simulator that ``tools/`` binds.
The kit models only its RVT cells, so the script gives the LVT and SLVT cells
copies of those models under their own names in ``build/scan_sim``.

Results
-------

The slice ran on its routed netlist and the top on its stitched placement,
with the routed slice netlist for the eight slice instances. The top's own
listing covers ``scan_in[36:32]``, and the slice listing, repeated for each
slice k on bits 4k to 4k+3, covers the rest.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Lengths
     - Flops
     - Clocks
     - Result
     - Time
   * - attribution_slice
     - routed
     - 4
     - 4 x 3001, inverting
     - 12,004
     - 12,453
     - 4 passed
     - 4 s
   * - restharrow_hat
     - stitched top, routed slices
     - 37
     - 32 x 3001 inverting, 4 x 4066 (clk), 163 inverting (s_axi_aclk)
     - 112,459
     - 16,713
     - 37 passed
     - 14 s

Before routing, the stitched slice alone and the stitched top over the
stitched slice also passed every chain.

Broken chain
------------

In a copy of the routed slice netlist, the SI pin of flop 1500 of chain
``scan_1`` (``s4_victim[66]``) was moved to the QN output of flop 1199. The
chain then skips 300 flops and keeps its polarity, so only the length can
show the fault.

::

   scan-shift: scan_0    scan_in[0] -> scan_out[0] clk length 3001 measured 3001 inverting: PASS
   scan-shift: scan_1    scan_in[1] -> scan_out[1] clk length 3001 measured 2701 inverting: FAIL (1820 wrong bits from clock 5766)
   scan-shift: scan_2    scan_in[2] -> scan_out[2] clk length 3001 measured 3001 inverting: PASS
   scan-shift: scan_3    scan_in[3] -> scan_out[3] clk length 3001 measured 3001 inverting: PASS
   scan-shift: simulator exit 1 (see build/scan_sim/bad/run/sim.log)
   scan-shift attribution_slice: FAIL (3 of 4 chains, 12004 flops, 1 other faults, 4 s)

The script ended with exit code 1. Bad listings failed as well: a line that
matches no rule, a chain with one flop line less than its length, a clock
that is not a port of the level, a missing listing and a missing netlist
each ended with exit code 1. A simulator that did not finish in its time
limit was stopped and failed.

Not checked
-----------

The top has not been run on a routed netlist, since none exists yet. The
run feeds ``clk`` and ``s_axi_aclk`` from one source, so a chain that the
listing puts on the wrong one of the two clocks would still pass. Capture
and the functional mode are outside this check.

Final netlists
--------------

On the final netlists of commit ``fa5a46f`` (the routed slice and the routed
top with its eight slices), ``make scan-shift`` passed every chain:

::

    scan-shift attribution_slice: PASS (4 of 4 chains, 12004 flops, 0 other faults, 3 s)
    scan-shift restharrow_hat: PASS (37 of 37 chains, 112459 flops, 0 other faults, 12 s)
