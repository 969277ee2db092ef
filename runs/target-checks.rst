target-checks
=============

Three targets of the specification are not measured by the sign-off command:
the slice utilization, the channel widths at the top and the SLVT share.
``flow/targets.py`` measures them on the final DEF of each level, and a
short four-state simulation of each level shows that no control output is
unknown after reset. You run them with ``make targets`` (or
``targets-slice`` and ``targets-top``) and ``make xcheck`` (or
``xcheck-slice`` and ``xcheck-top``). Both belong to ``make signoff``.

Layout targets
--------------

The script reads the cell sizes and classes from the platform's LEFs and the
slice abstract, and the limits from the settings of each level. It stops with
exit code 2, before any verdict, on a missing file, a master that no LEF
defines, a DEF section that it does not know and a component or net entry
that it cannot parse. A missed target gives exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Measurement
     - Limit
   * - slice outline utilization
     - Standard cells of ``scan.def`` (after the scan swap, before placement
       repair), taps and macros, over the core. The tie cells that hold the
       scan inputs low until the chains are stitched are left out, because
       the floorplan sizes the core without them. The core is the box of the
       rows, which must equal the die less ``core_margin``.
     - ``utilization`` within ``utilization_tolerance`` (62.0 +- 1.0%)
   * - slice final utilization
     - Standard cells, taps and macros of ``final.def`` over the core. Fill
       and decap cells (LEF class ``CORE SPACER``) are left out.
     - at most ``placed_utilization_limit`` (75.0%)
   * - channels
     - Every gap of at most three channel widths between two slices side by
       side or one above the other, as the top's floorplan check finds them,
       and the channel between the north slices and the first row of the
       branch. The edge margins are not channels and are held by the
       floorplan check.
     - wider than 0 and at most ``channel_width_max`` (12 um)
   * - SLVT share
     - Cells whose master ends in ``_SL`` over all standard cells, without
       fill, decap, taps and macros: the slice, the top's own cells, and the
       assembled design (the top's cells and its eight slice instances
       counted with the slice's cells).
     - at most 32% (*Restharrow-HAT specification*, section Floorplan)

The final DEFs do not exist yet, so the figures below were measured on the
placed DEFs of the slice and the top and on the DEFs of the scan stitching
stage. Once the scan chains are stitched, the
12,004 tie cells on the slice's scan inputs are gone. That takes 525.1 um2
out of the final utilization and raises the SLVT share, since the ties are
RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Placed
     - Stitched
     - Limit
   * - slice outline utilization
     - 62.41%
     - 62.41%
     - 62.0 +- 1.0%
   * - slice final utilization
     - 68.53%
     - 65.57%
     - 75.0%
   * - slice SLVT share
     - 16.25% (11,462 of 70,519)
     - 19.59% (11,462 of 58,518)
     - 32%
   * - top SLVT share
     - 8.04% (5,011 of 62,302)
     - 10.92% (5,011 of 45,879)
     - 32%
   * - assembled SLVT share
     - 15.44%
     - 18.81%
     - 32%
   * - widest channel
     - 10.026 um (9 channels)
     - 10.026 um
     - 12 um

The outline figure equals the 62.0% of the slice floorplan check plus the
taps (73.9 um2, 0.42%), which that check leaves out.

::

   targets: PASS slice outline utilization 62.41% (cells 8509.4, taps 73.9, macros 2481.2 um2 before placement repair, 12004 scan input ties of 525.1 um2 left out), target 62.0 +- 1.0%
   targets: PASS slice final utilization 68.53% (cells 9592.8, taps 73.9, macros 2481.2 um2, fill and decap 0.0 um2 left out), limit 75.0%
   targets: PASS slice SLVT share 16.25% (11462 of 70519 cells), limit 32%
   targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
   targets: PASS top SLVT share 8.04% (5011 of 62302 cells, slices left out), limit 32%
   targets: PASS assembled SLVT share 15.44% (96707 of 626454 cells, top and 8 slices), limit 32%

Control outputs after reset
---------------------------

``tb/xcheck_slice.sv`` and ``tb/xcheck_top.sv`` run the RTL in the
four-state simulator, where every flop starts unknown. They take the clock
periods from the design descriptions and hold each reset for its minimum
length from the *Restharrow-HAT specification*, section Minimum lengths:
``rst_n`` for 16 ``clk`` cycles and ``s_axi_aresetn`` for 16 ``s_axi_aclk``
cycles, and the slice's synchronous ``rst`` for the same 16 cycles that it
follows ``rst_n`` at the top. Every data input is unknown, every valid input,
credit and ``scan_en`` is low, and the readies into the block are high. The
slice also gets one ``flush_start`` 100 cycles after reset, so that the flush
walk reads the reset state of every line, and its ``flush_done`` must pulse
once. For 600 cycles after each domain leaves reset, no control output may be
X or Z.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Control outputs
   * - slice
     - ``rec_credit``, ``req_valid``, ``hint_valid``, ``flush_done``,
       ``event_miss``, ``event_writeback``, ``scan_out[3:0]``
   * - top, ``clk``
     - ``head0_ready`` to ``head7_ready``, ``table_req_valid``,
       ``table_rsp_ready``, ``hint_valid``, ``scan_out[36:0]``
   * - top, ``s_axi_aclk``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``

The other outputs are payloads qualified by a valid (``req_write``,
``req_line``, ``req_index``, ``req_beat``, ``req_data``, the
``table_req_*`` payload, ``hint_data`` at both levels, ``s_axi_bresp``,
``s_axi_rdata`` and ``s_axi_rresp``) and may be unknown while their valid is low. ``scan_out`` is
tied low in the RTL. Both levels passed on the RTL of commit ``2cd66c4``:

::

   xcheck_slice: 600 cycles checked, 0 unknown outputs
   xcheck_slice: 1 flush_done pulses after one flush_start
   XCHECK PASS
   xcheck_top: s_axi_aresetn released at cycle 31
   xcheck_top: 600 cycles checked, 0 unknown outputs
   XCHECK PASS

Failing runs on bad inputs
--------------------------

Each layout target was run once through its make rule on a copy of the placed
DEFs with one fault, named with ``TARGETS_SLICE_DEF``, ``TARGETS_SCAN_DEF``
and ``TARGETS_TOP_DEF``. Every run ended with a non-zero exit code, which
stops make.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - Line printed
   * - every ``INVx1_ASAP7_75t_R`` of the slice's ``scan.def`` made an
       ``INVx13``
     - ``FAIL slice outline utilization 68.13%``
   * - every ``TIELOx1_ASAP7_75t_R`` of the slice made a ``BUFx24``
     - ``FAIL slice final utilization 95.18%``
   * - every RVT cell of the slice made SLVT
     - ``FAIL slice SLVT share 83.55% (58921 of 70519 cells)``
   * - the same slice, with the top as placed
     - ``FAIL assembled SLVT share 76.04% (476379 of 626454 cells, top and 8 slices)``
   * - every RVT cell of the top made SLVT
     - ``FAIL top SLVT share 85.95% (53548 of 62302 cells, slices left out)``
   * - ``u_slice_6`` and ``u_slice_7`` moved 4 um east
     - ``FAIL channel u_slice_4 to u_slice_6 13.936 um`` and the same for
       ``u_slice_5 to u_slice_7``
   * - one master renamed ``INVx1_ASAP7_75t_X``
     - ``FAIL build/targets/bad/slice_unknown.def: 1 masters in no LEF (INVx1_ASAP7_75t_X)``
   * - a section ``BLOCKAGE_RULES`` added to the top's DEF
     - ``FAIL build/targets/bad/top_section.def:1751: unparsed DEF section BLOCKAGE_RULES``
   * - no ``final.def`` yet (the default inputs)
     - ``FAIL no DEF file build/attribution_slice/final.def``

The four-state check was run through the same rule with ``XCHECK_RTL`` set to
a copy of the RTL in which the reset of ``count`` in
``slice_request_queue`` had been removed. The unknown count makes
``req_valid`` unknown from the first cycle after reset, and the spine passes
it on to ``table_req_valid``. The slice's own assertions on the queue also
fired, and both runs exited with code 1.

::

   xcheck_slice: cycle 17: req_valid is x
   xcheck_slice: 600 cycles checked, 600 unknown outputs
   xcheck_slice: 0 flush_done pulses after one flush_start
   XCHECK FAIL
   xcheck: slice FAIL (exit 1, last line "XCHECK FAIL")
   xcheck_top: cycle 24: table_req_valid is x
   xcheck_top: 600 cycles checked, 593 unknown outputs
   XCHECK FAIL
   xcheck: top FAIL (exit 1, last line "XCHECK FAIL")

Not checked
-----------

The layout figures come from placed and stitched DEFs, not final ones, so
the clock tree, the repairs after it and the routing are not in them. The
four-state check runs on the RTL only. On a stitched netlist ``scan_out``
comes from the last flop of each chain, which has no reset, so the check
would not hold there in the functional mode.

Final layouts
-------------

On the final DEFs of commit ``fa5a46f`` every target is met:

::

    targets: PASS slice outline utilization 62.41% (...), target 62.0 +- 1.0%
    targets: PASS slice final utilization 69.76% (cells 9810.8, taps 73.9, macros 2481.2 um2, fill and decap 4883.1 um2 left out), limit 75.0%
    targets: PASS slice SLVT share 22.07% (14836 of 67213 cells), limit 32%
    targets: PASS channels: 9, widest 10.026 um, limit 12.0 um
    targets: PASS top SLVT share 14.18% (9532 of 67199 cells, slices left out), limit 32%
    targets: PASS assembled SLVT share 21.20% (128220 of 604903 cells, top and 8 slices), limit 32%

The four-state reset check passes at both levels on the frozen RTL
(``XCHECK PASS``).
