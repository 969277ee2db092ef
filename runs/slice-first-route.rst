slice-first-route
=================

The slice went from placement to GDS for the first time: scan stitching in
four vertical strips, the clock tree, global and detailed routing, repair on
extracted wires, a timing ECO on the routed database, fill and the GDS
merge. The whole flow takes about two minutes on eight threads.

Four findings shaped the stages.

Pins of the register files off the tracks
-----------------------------------------

The first detailed route stopped at once with DRT-0073: 1,878 pins of the
register files had no access point. The floorplan placed the macros with
``place_macro -exact``, which keeps the computed corner, and the macros' M4
pins then lay between the M4 tracks. Without ``-exact`` the command moves
each macro onto the track grid (by 0.024 um in y here), and the route ran
clean.

Register files on a leaf of the tree
------------------------------------

The register files' clock pins were taken off the clock net while the tree
was built and then hung on the nearest leaf net. The first extracted timing
showed hold misses of up to -27.8 ps at the FF corner into the write data of
the entry macros:

::

    12   56.0   74.5   46.9  129.3 ^ clkbuf_leaf_17_clk/Y (BUFx4_ASAP7_75t_SL)
                55.9    0.0  129.3 ^ g_macro[5].u_entry_ram.u_macro/wclk (fakeregfile_128x64)
                             -27.8   slack (VIOLATED)

The two clock pins of a macro added 40 fF to a leaf that already drove a
cluster of registers, so the macro saw the edge 46 ps after the registers
around it, with a 75 ps slew. Each macro now gets a BUFx12 of its own,
driven from the net that feeds the nearest leaf buffer. The macros then see
the clock within a few picoseconds of their neighbours.

Extraction and the timer
------------------------

The stage scripts first reported -19.9 ps of hold after extraction, where
the sign-off command found +11.3 ps on the same layout. The router's
extraction command hands its result to the timer only through a SPEF file,
so the report had been made without wire parasitics. The scripts now write
the SPEF and read it back, and the stage figures agree with the sign-off
command's within a few picoseconds.

Both modes in the repairs
-------------------------

The clock tree stage first left ``scan_en`` free in the functional
constraints, so that the shift paths got their hold repair. That timed every
path into a scan input at the functional clock (-833 ps before repair) and
spent repair on paths that only shift. The stages now time both modes at
both corners as scenes: functional setup at 740.7 ps, and the hold of both
modes at SS and FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold (ps)
     - Markers
     - Cells
     - SLVT
   * - first extracted report, no parasitics read
     - 51.5
     - -19.9
     - 0
     - 65,495
     - 21.6%
   * - both modes as scenes, SPEF read back
     - 18.0
     - 11.1
     - 0
     - 65,495
     - 21.6%
   * - M5 and M6 straps at half the pitch
     - 15.7
     - 11.3
     - 0
     - 64,932
     - 21.9%

The sign-off command's slack check on the second layout gave setup +21.9 ps
and hold +10.4 ps at the worst corner, and it found 37 scan enable pins with
a 362 ps slew against the library's 320 ps, and a static drop of 3.6% against
the slice's 1.0%. The ECO stage now repairs the slew of the ``scan_en`` tree
with the case analysis lifted, and the third run halves the strap pitch of
the slice's grid for the drop.
