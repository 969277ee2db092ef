top-correlation
===============

The whole sign-off run of the top on the layout of commit ``fa5a46f`` (run
record *signoff-top*) read -31.0 ps of setup slack at the south head inputs,
where the flow's own extraction had read +4.9 ps. ``make correlation`` now
compares the two on every final layout: it extracts the final DEF again in
the open extractor that the sign-off command runs (``flow/correlation/
extract.tcl``, with the platform's rules and via resistances), times both
extractions in one session of the layout tool in the functional mode at SS,
and lists the ten worst endpoints of the open extraction with the slack of
each on both.

Cause
-----

Both extractions give a south head leg the same resistance and capacitance,
to within 1% (the port net of ``head7_record[5]``: 2,201 against 2,206 ohm,
38.8 against 40.9 fF). The flow's extraction splits the leg into 46
resistors with its capacitance spread along them. The open extractor keeps
each straight piece of wire as one resistor, and puts nearly all the
coupling of the leg, 34 of its 41 fF, on the node at its far end:

::

    *RES
    1 head7_record[5] *414:10 45.7307
    2 *414:10 *414:12 2069.17
    ...
    *CAP
    9 *414:12 *418:12 0.0141522
    15 *388:20 *414:12 0.0199782

That doubles the delay of a 170 um leg against a distributed wire: the
repeater's stage read 100.2 ps in the flow and 145.3 ps at sign-off, the
mouth's 97.3 and 132.5 ps. The timer itself agrees: the same session read
-33.4 ps with the sign-off command's SPEF, against its -31.0 ps. Short nets
agree within a few ps, and the slice correlates (the flow reads 5.7 to
9.0 ps less slack than the open extractor on the slice's ten worst
endpoints).

Fix
---

The gap grows with the coupling on a long piece of wire, so the fix takes
coupling off the south head legs and keeps a margin for what remains (run
record *top-south-legs* for the attempts). The legs keep three times the
spacing from their neighbours, by a non-default rule on M5 to M7, and the
routed repairs work to a setup margin of 16 ps, the largest gap left on the
ten worst paths with twice the spacing. The setting stands in the top's
settings with its reason.

Ten paths before and after
--------------------------

Slack in ps, functional mode at SS, on the ten worst endpoints of the open
extraction. Before is the layout of ``fa5a46f`` read again from the
sign-off command's copy of its DEF, with the sign-off command's own SPEF on
the open side; its flow column reads -8.7 ps at the worst, not the +4.9 ps
of its run, because the slice's views of the current slice layout were
read. After is the layout with three times the leg spacing and the 16 ps
margin.

.. list-table::
   :header-rows: 1

   * - Before: endpoint
     - Flow
     - Open
     - After: endpoint
     - Flow
     - Open
   * - ``g_head[7]`` ``port_record[5]``
     - 22.6
     - -33.4
     - ``hint_data[31]``
     - 17.5
     - 2.1
   * - ``head6_ready``
     - 14.2
     - -24.5
     - ``head7_ready``
     - 29.2
     - 4.7
   * - ``g_head[6]`` ``port_valid``
     - 5.4
     - -23.1
     - ``hint_data[5]``
     - 24.6
     - 5.6
   * - ``g_head[7]`` ``port_record[34]``
     - 56.8
     - -15.3
     - ``hint_data[16]``
     - 16.4
     - 9.9
   * - ``g_head[7]`` ``port_record[23]``
     - 43.3
     - -12.1
     - ``hint_data[20]``
     - 20.7
     - 9.9
   * - ``g_head[6]`` ``port_record[2]``
     - 36.1
     - -11.0
     - ``g_head[6]`` ``port_record[2]``
     - 20.7
     - 11.2
   * - ``hint_data[7]``
     - 15.8
     - -10.7
     - ``hint_data[58]``
     - 22.0
     - 11.7
   * - ``hint_data[51]``
     - 23.0
     - -9.0
     - ``hint_data[63]``
     - 24.0
     - 13.1
   * - ``g_head[6]`` ``port_record[41]``
     - 48.5
     - -7.4
     - ``head6_ready``
     - 36.1
     - 13.3
   * - ``hint_data[24]``
     - 11.0
     - -6.1
     - ``hint_data[39]``
     - 19.8
     - 13.6

The gap on these paths fell from 17.1 to 72.1 ps before to 6.2 to 24.4 ps
after, and the worst slack on the open extraction from -33.4 to +2.1 ps.
The gaps that remain are on the ready outputs and the hint outputs, whose
last leg is also long; the 16 ps margin covers most of them but not the
24.4 ps at ``head7_ready``, which the flow reads with 29.2 ps of slack.

Not checked
-----------

The table compares setup in the functional mode at SS only. Hold and the
shift mode were not compared, and the open extractor's figures were timed
in the layout tool's timer, not in the sign-off command's. The sign-off
command's own reading of the final layout is in run record
*signoff-closure*.
