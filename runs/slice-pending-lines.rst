slice-pending-lines
===================

The first slice RTL (the commit that adds the pipeline, pending lines, fill
merge and completion) was synthesized at every value of ``PENDING_LINES``
from 4 to 16, with the slice's synthesis script and functional constraints.
The counts are synthesized cells, macros included, before the scan swap and
placement.

.. list-table::
   :header-rows: 1

   * - ``PENDING_LINES``
     - Cells
     - Registers
     - Area (um2)
     - Synthesis estimate of the clock
   * - 4
     - 42,396
     - 9,661
     - 8,618
     - missed by 6 ps
   * - 5
     - 43,994
     - 10,245
     - 8,887
     - missed by 115 ps
   * - 6
     - 46,182
     - 10,829
     - 9,247
     - missed by 70 ps
   * - 7
     - 48,061
     - 11,413
     - 9,545
     - missed by 109 ps
   * - 8
     - 51,459
     - 11,997
     - 10,020
     - missed by 29 ps
   * - 9
     - 53,665
     - 12,581
     - 10,331
     - missed by 51 ps
   * - 10
     - 55,321
     - 13,165
     - 10,631
     - missed by 71 ps
   * - 11
     - 56,707
     - 13,749
     - 10,931
     - missed by 90 ps
   * - 12
     - 59,370
     - 14,333
     - 11,297
     - missed by 18 ps
   * - 13
     - 61,371
     - 14,917
     - 11,624
     - missed by 134 ps
   * - 14
     - 64,551
     - 15,501
     - 12,087
     - missed by 11 ps
   * - 15
     - 64,894
     - 16,085
     - 12,271
     - missed by 76 ps
   * - 16
     - 68,302
     - 16,669
     - 12,723
     - missed by 7 ps

Each pending line adds 584 registers (512 delta bits, the line address and
its state) and about 2,100 cells. The rest of the slice holds about 7,300
registers that do not depend on the value, of which the largest groups are
the request queue (1,424), the victim line (512), the macro write buffers
(512), the hint queue (576) and the forwarding registers of the macro
wrappers (520).

No value comes near the estimate of 36,000 cells. The nearest is 4, with
42,396 cells. Four lines give 4 x 32 / 215 = 0.60 records per cycle at the
workload's miss rate and round trip, against the 0.98 that the workload goal
asks for, which needs at least 7 lines (215 / 32 = 6.7). The value of 8 that
the RTL holds is kept for the flow, and the choice is left to the
specification's owner. Both values were taken through placement (runs
slice-p4 and slice-p8).

At 62% utilization the outline grows with the count. The planned slice site
at the top is 96 x 126 um.

.. list-table::
   :header-rows: 1

   * - ``PENDING_LINES``
     - Cell area with scan flops (um2)
     - Core (um)
   * - 4
     - 6,891
     - 107.4 x 140.9
   * - 8
     - 8,464
     - 116.0 x 152.3
