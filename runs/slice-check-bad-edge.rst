slice-check-bad-edge
====================

The floorplan and scan check (``make slice-check``) was run once on a bad
input, to see that it fails. The input was a copy of the slice settings in
which the pin edge was changed from ``top`` to ``left``, held against the
placed design of the draft RTL, whose pins are all on the north edge. The
check read the copy through ``CHECK_SETTINGS``.

::

   check: core 115.99 x 152.28 um, outline utilization 62.0%, placed 67.9%
   check: FAIL clk is on edge 'top', not on left
   check: FAIL event_miss is on edge 'top', not on left
   ...
   check: 684 failures

It failed on every one of the 684 signal pins and ended with exit code 1,
which stops make. The same database against the real settings passed:

::

   check: 684 signal pins
   check: 11997 of 11997 flops are scan flops, 76 clock gates, enable tree of 768 nets
   check: scan inputs: 11997 tied low, 0 on chains
   check: pass

A second copy planned only R0 macros, a utilization of 55% and M5 as the top
routing layer. It failed on each: the five MY macros, the outline
utilization, the signal layers and the M6 straps.

::

   check: FAIL u_tag_ram.u_macro is in MY, not one of R0
   check: FAIL outline utilization 62.0% is not within 1.0 of 55.0%
   check: FAIL signal layers M2-M6 go above M5
   check: FAIL VDD has a strap on M6

A script error, such as a missing platform variable, also ends the check
with exit code 1. The keep-out, pin face and enable tree rules were not
tried on a bad input.

Broken scan chain
-----------------

Once the chains are stitched, the check traces every chain from its scan
input through buffers and inverters to the next scan input, and it now runs
on the final database. On a copy of the routed slice in which the scan input
of ``absorb_next`` was moved to the output of ``merge_fetched[116]`` (a flop
of another chain), it failed:

::

    check: FAIL chain from scan_in[2] ends at '2 scan inputs and 0 ports after 123 flops', not at scan_out[2]
    check: FAIL chain from scan_in[3] ends at '0 scan inputs and 0 ports after 315 flops', not at scan_out[3]
    check: 4 chains of 3001, 3001, 123, 315 flops
    check: FAIL the chains take 6440 flops of 12004 scan flops
    check: FAIL chain lengths differ by more than one

On the final slice it passes with four chains of 3,001 flops.
