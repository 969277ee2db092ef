top-first-synthesis
===================

The top's own logic was synthesized as soon as the top RTL had a body, with
the slices as black boxes (``make top-synth``), to count its cells against
the specification's estimate of 28,000 and the limit of 56,000 in the top's
limits. The RTL was still being written, so the count was taken again at
each later synthesis.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Slice timing
     - Cells
     - Registers
     - Area (um2)
   * - first
     - black box without a view
     - 43,103
     - 22,219
     - 8,768
   * - later drafts
     - black box, then the slice's slow view
     - 43,286 to 44,118
     - 22,219
     - 8,796 to 8,837
   * - latest
     - the slice's slow view
     - 34,835
     - 16,427
     - 6,694

The first count was 54% over the estimate, almost all of it in registers.
The request queues in the spine alone held 9,536 flops (eight slices, four
entries of 298 bits), and the heads' queues 5,760. The latest draft has 5,800
fewer registers. Placement added 8,800 cells to it (2,170 repeaters for the
far slices, the rest buffers of the repair), for 43,637 placed cells without
taps. The areas leave out the slices, which later syntheses count with the
area of their view. The scan swap, which the top has not had yet, is not
included.
