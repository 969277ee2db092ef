top-clock-references
====================

Release 1.3's layout (the top of ``9697d79``) left three slice clock
references more than 10 ps from the spine's mean arrival, where release
1.2 had left one, and the flow read head 6's ``port_valid`` 26.9 ps
better than the open extraction, where release 1.2 had read it 18.7 ps
better and the route stage keeps 16 ps (make site-legs and make
correlation of run record *release-1.3*). These runs looked for the cause
and tried the levers that it pointed to. Runs r14a to r14f ran the ECO
stage alone on release 1.3's routed database, r14g and r14h ran the top
from the clock trees or the route stage on release 1.3's synthesis and
slice views, and r14i the ECO on r14h's routed database, all from the work
tree, with the flow's thread count of 8.
Figures marked "ECO" are the ECO's own reading on the open extractor;
"sites" and "correlation" are the same sessions as make site-legs and make
correlation run, on an extraction of the final DEF in the open extractor
with the cut resistances that sign-off sets.

Where the far slices' gap comes from
------------------------------------

The clock path of each far south slice on sign-off's parasitics of
release 1.3 (a timer session at each corner):

* The tree's leaf buffer stands in the spine and drives 160 um of channel
  down to the first delay buffer in the repeater field: 34.4 ps of wire
  at SS and 33.1 ps at FF (``u_slice_5``), with 107 ps of slew at its end.
* The slice's own clock buffer in the repeater field drives 64 um to the
  pin and its 12.6 fF: 16.1 ps at SS and 15.4 ps at FF.
* About 50 ps of the far path is wire, whose delay is the same at both
  corners, while the spine's registers see mostly cells; a cell's delay at
  FF is about 0.6 of its delay at SS. Balanced at SS, such a site reads
  about 0.4 of its extra wire delay later at FF: 15 to 22 ps.
* Of the leg's 23 fF, 15 fF were coupling to its neighbours at the least
  spacing (the open extraction: 14.6, 15.0 and 15.1 fF on the three legs,
  2.3 to 2.4 kOhm), which sign-off's extraction puts at the leg's far end.
  The neighbours change with each route, and so did the gap.
* The rule that the tree stage gave these legs, twice the width and
  spacing, was not kept: the router writes wide rules on M4 to M7 at the
  least width and without their spacing (its warning in the route and ECO
  logs), since the layers' width tables skip from the least width to five
  times it. A rule of 0.12 um on M4 and M5 and 0.16 um on M6 and M7,
  widths of the tables, made the router draw the leg of ``u_slice_5`` on
  M3 for 161 um (a route of the six far clock nets on release 1.3's ECO
  database).
* The ECO's reading of a slice's reference took the slice's insertion from
  its view's table, which comes from the router's extraction of the slice:
  225.30 ps at SS at no slew, where the slice sessions of make site-legs,
  on sign-off's parasitics, give 224.27 ps (at FF 144.54 and 144.52 ps).
  Every site therefore read 1.1 ps earlier at SS in make site-legs than
  in the ECO. The ECO also took a pin's slew at FF from the slow corner.
* The ECO swapped one threshold at a time and chose delay buffers by a
  fixed model of their steps. On release 1.3's chains, a pair of swaps
  would have put ``u_slice_3`` at -6.3 and +9.3 ps, where the ECO left it
  at -0.2 and +14.2 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Clock references (ps from the spine's mean, SS / FF)
     - Correlation
   * - r14a
     - ECO: every threshold of each chain and the size of the buffer at
       the end of the leg searched in full, one buffer more or fewer
     - ECO, round 0: ``u_slice_5`` -7.2 / +7.4; the resized buffer's leg
       was drawn again and read +10.0 / +22.2 in round 1; stopped
     - not run
   * - r14b
     - release 1.3's balance; the legs of the ten worst paths on the open
       extraction that it reads over 5 ps slower get five times the spacing
       (3 legs)
     - sites: ``u_slice_7`` -11.8 at SS, the others within 10
     - worst gap 10.6 ps (``head4_ready``), none over 16 ps
   * - r14c
     - r14a with the leg's end buffer and the slice's clock buffer kept at
       their size, and r14b's spaced legs
     - sites: ``u_slice_3`` +11.2 at FF, ``u_slice_5`` -11.3 / +10.3; the
       far legs' second route moved the far south slices 2.6 to 3.9 ps
       later at both corners after the balance
     - head 5's ``port_valid`` 35.1 ps, one endpoint over 16 ps
   * - r14d
     - r14c, balanced on the slice's insertion on the open extraction,
       after the far legs' routes, and once more at the end; each pin's
       slew taken at its own corner
     - ECO (now equal to the sites' reading): ``u_slice_3`` -9.2 / +6.8,
       ``u_slice_5`` -7.4 / +8.6, ``u_slice_7`` -9.5 / +10.0; stopped
     - not run
   * - r14e
     - r14d with the legs of the forty worst paths spaced (12 legs)
     - failed: 9 router markers left after the far legs' second route,
       and the extraction refused the layout
     - not run
   * - r14f
     - r14e with the tree's leaf before each chain in the search
     - ECO, round 0: ``u_slice_3`` -4.2 / +7.7, ``u_slice_5`` -9.1 /
       +7.2, ``u_slice_7`` -3.0 / +8.4; failed as r14e
     - not run
   * - r14g
     - r14f with the legs of the ten worst paths, and the far slices'
       clocks at four times the spacing, with no width, from the tree
       stage on
     - sites: every reference within 7.0 ps (``u_slice_0`` -6.7 / +7.0,
       ``u_slice_3`` -3.0 / +4.3, ``u_slice_5`` -6.6 / +6.6,
       ``u_slice_7`` -5.9 / +6.6); every leg and budget row holds
     - four endpoints over 16 ps, worst head 5's ``port_valid`` 25.5 ps,
       head 6's 23.8 ps
   * - r14h
     - r14g with the route stage's and the ECO's setup margin at 27 ps,
       from the route stage on r14g's clock trees
     - sites: every reference within 6.1 ps (``u_slice_0`` -6.1 / +5.8,
       ``u_slice_3`` -3.5 / +3.0, ``u_slice_5`` -5.8 / +5.3,
       ``u_slice_7`` -1.2 / +3.9); every leg and budget row holds
     - the ten worst endpoints read -10.0 to +1.7 ps against the flow,
       none over the margin; worst on the open extraction +36.4 ps
   * - r14i
     - r14h's routed database with the ECO's last far-leg step reading the
       far legs on the open extraction (commit ``bbebe0c``)
     - ECO: as r14h, every reference within 6.1 ps
     - not run; the worst far repeater input reads 285.5 ps on the open
       extraction, where r14h's read 361.1 ps (far_repeater_2313/A)

At four times the spacing the far south legs' coupling on the open
extraction fell from 14.6 to 15.1 fF to 4.8 to 9.3 fF, and their
references' FF-to-SS gap from 14 to 22 ps to 7 to 13 ps (r14g).

The two legs of head 6's ``valid`` read 15.0 and 14.6 ps slower on the
open extraction than on the flow's when the ECO chose them at r14g, and
10.1 and 6.7 ps slower once spaced, but the input paths of the south
heads cross two legs each, and the legs
of those heads reads 5 to 20 ps slower on the open extraction (316 of 412
legs over 5 ps at r14g). Head 5's ``port_valid``, whose legs were not
among the ten worst paths when the ECO chose them, read 25.5 ps better in
the flow. The route stage's margin is meant to cover the largest gap on the
worst paths, so it was raised to 27 ps, over release 1.3's 26.9 ps (r14h).

The check of make correlation now fails where an endpoint's gap exceeds
its level's margin. On r14g's layout against the margin of 16 ps it gave
``endpoints over it: 4`` and the target's test failed. On r14h's layout
none of the ten worst endpoints was over the margin of 27 ps, but head 6's
``port_valid`` read 32.1 ps apart at 47.2 ps of open slack, 10.8 ps from
the worst; the check therefore judges every endpoint within the margin of
the worst too (``870b9d2``), and fails there on that endpoint alone. The
south heads' inputs read 6.9 to 32.1 ps apart at r14h (``port_valid`` and
``port_new`` of heads 4 to 7, and their ``ready`` outputs 18.4 to 26.1
ps).

At r14h the flow's setup is +22.5 ps and its hold +10.1 ps, with 54,111
cells. No leg was spaced by the ECO there: with the wider margin no south
head path was among the ten worst on the open extraction when the ECO
chose. Over all endpoints the largest gaps are those of table requests
from the far slices, whose legs cross the near slices: up to 61.8 ps, at
more than 260 ps of slack on the open extraction.

The layout of release 1.4 comes from this flow run from synthesis on a
clean checkout (run record *release-1.4*).

