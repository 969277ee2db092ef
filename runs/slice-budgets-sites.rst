slice-budgets-sites
===================

Release 1.1 closed at both levels, but at its layout (commit ``eff714e``)
30 of the 80 functional rows of the slice's site tables missed the 330 ps
budgets on their own terms, and the slices' clock references spread from
18.9 ps before to 19.0 ps after the spine's mean arrival at SS. This record
covers the work that makes the budgets hold at every site: budgets split
again from the measured layouts, a top that closes against them, the slices
balanced to their mean insertion, and a slice pin plan that keeps the pins
off the top's strap columns. Every figure comes from the development build
of this work, runs r12 to r13d below, with the sign-off parasitics of a
``signoff run --only`` run of each layout (``slack,electrical``, at the
slice also ``ir``, at the top from r13 also ``clocks``). None of it is a
release run; the layout of r13d is the one that the release run rebuilt
(the same final DEF at both levels), in run record *release-1.2*.

Checks seen failing first
-------------------------

The site legs script, with the slice's pin sessions in the sign-off timer,
on the tables and constraints of ``eff714e``, exits 1::

    site-legs: 76 of 176 leg rows below zero margin:
    site-legs:   table requests output u_slice_0 func: late -76.9 ps (req_valid at SS), ...
    site-legs: 18 of 24 budget rows below zero margin:
    site-legs:   class-change hints output func: top late -90.5 ps (u_slice_6/hint_valid at SS), top early -4.1 ps (u_slice_4/hint_data[22] at SS)

The 76 rows are the 30 functional rows of the document in each mode (the
script now judges every pin in every mode in which the top times it) and
16 scan rows in the shift mode. The top's floorplan check, with its new
verdict, on the final database of ``eff714e``::

    check: FAIL pins_off_straps 1408 of 5472 slice signal pins under M7 straps widened by 0.3 um, 0 slices without straps (u_slice_0 176, ...)

Slice
-----

The new budgets (*Slice port budgets*, section How the budgets were
derived) and the pin plan rebuilt the slice from synthesis. Its sign-off,
``signoff run --only slack,electrical,ir``::

    PASS  electrical   13 of 13 items passed, 535 s
    PASS  slack        36 of 36 items passed, 536 s
    PASS  ir           2 of 2 items passed, 628 s
    figures: period_ns=0.7407 setup_slack_ns=0.013146 hold_slack_ns=0.011862

Setup is +13.1 ps, against +16.3 ps at ``eff714e``. The worst path is inside
the slice (a register file to ``merge_delta[177]``), not at a pin, and it
moved with the placement of the new pin plan. Hold is +11.9 ps as before,
and the static drop 0.84% against 0.90%. The pin paths meet the new budgets
with at least 30.0 ps (table requests out) and 32.5 ps (hints out) to
spare, in the sign-off timer.

Top runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r12
     - tree builder given the mean insertion plus 80 ps, delay buffers at
       the slice pins at the tree stage and once more before the repairs of
       the route stage
     - references -30.3 to +16.6 ps at SS on the flow's extraction, 30
       spacing markers at the north near slice's pin edge after the ECO,
       and 6 leg rows below their budget (table requests and hints out of
       ``u_slice_0`` and ``u_slice_7``, worst -11.7 ps): the top's part of
       the table requests out of ``u_slice_7`` grew from 353 ps to 456 ps,
       since the faster slice left the top's repairs room
   * - r12b
     - the layout stages time the slices by budget views; the trims of the
       route stage run in rounds; the ECO balances each slice by swapping
       thresholds and adding or taking out delay buffers; the spine's M5
       straps stop 1.2 um short of the near slices' pin edges
     - every leg and budget row holds; 0 markers; references within 10 ps
       at SS but 11.0, 13.4 and 14.0 ps late at FF at three far slices;
       sign-off setup +4.3 ps; 5 buffers left idle by the ECO's repair
   * - r12c
     - (ECO only) constraints read again on the extracted wires; balance
       for sign-off's reading by tier; idle buffers removed and their
       inputs routed again
     - references 10.9 and 10.4 ps late at FF at ``u_slice_3`` and
       ``u_slice_5``; one far leg at 360.4 ps against the 320 ps slew
       limit; 3 idle buffers left behind removed ones
   * - r12d
     - (ECO only) buffers added or taken out by a model of the chain; idle
       buffers removed until none is left; far legs over 90% of the slew
       limit routed again after the repair
     - 0 idle buffers, 0 pins under straps, 103 far legs over 1.3 times
       their span (145 at ``eff714e``); the leg of ``u_slice_7``'s
       ``hint_data[28]`` at 361.4 ps at sign-off against 263.5 ps on the
       flow's extraction
   * - r12e
     - (ECO only) far legs over 80% of the slew limit routed again, spaced
     - no leg routed again: in the ECO's session, with the budget views,
       the leg above read 152.0 ps; the cause was not found
   * - r12f (commit ``6bcfd2a``)
     - (ECO only) the ECO times the slices by their views again
     - every leg and budget row holds; 14 of 16 references within 10 ps,
       ``u_slice_3`` +10.7 ps and ``u_slice_5`` +10.2 ps at FF; sign-off
       slack and electrical pass; 2 far legs routed again
   * - r13 (tree stage and later)
     - each far slice's clock leg, from the leaf buffer in the spine to the
       pin, on twice the width and spacing; each head's ``port_valid``
       clock delayed to 30 ps past the mean late arrival
     - sign-off setup +7.0 ps (``head6_valid`` into ``port_valid``, with two
       hold buffers of 57 ps that the tree stage's hold repair had put on
       its D pin); the far slices' FF-to-SS gaps 0.6, 13.7, 1.1 and 3.9 ps
       (r12f: 8.0, 12.0, 17.7 and 6.3 ps), but sign-off read them 14.1 to
       20.4 ps later than the ECO's extraction against the 7.4 ps and 6.1
       ps that the ECO allowed: ``u_slice_3`` +13.5 ps at FF, ``u_slice_5``
       +11.2 ps at SS and +12.3 ps at FF
   * - r13b (ECO only)
     - hold buffers taken out where the setup slack through them is under
       40 ps and the hold slack keeps the margin after 30 ps
     - 6 taken out, the flow's setup from +22.9 ps to +35.4 ps; stopped
       after the ECO for r13c
   * - r13c (ECO only, commit ``5dea7cf``)
     - the ECO balances the slices on the open extractor that sign-off
       runs (a DEF of its design, the session's cut resistances), without
       offsets by tier
     - sign-off setup +35.4 ps (``head6_valid``), hold +8.7 ps (a head 2
       record input at FF); on the open extraction every slice within
       7.5 ps of the spine's mean but ``u_slice_3`` at FF (+11.0 ps, -7.5
       ps at SS), whose FF-to-SS gap of 18.5 ps no threshold or buffer
       count narrows; 7 hold buffers taken out
   * - r13d (tree stage and later, commit ``250fb42``, the release's layout)
     - the head ``port_valid`` delay bounded to a lead of 27 ps past the
       mean late arrival, a buffer that carries a register past it taken
       back (at r13c head 1's read 38.1 ps past sign-off's mean, over the
       37.0 ps that the clock check allows, which failed it)
     - sign-off setup +10.7 ps (``hint_ready`` into the hint port's
       ``hint_transfer``), +17.4 ps at ``head6_valid``, hold +9.6 ps (a head
       2 record input at FF); the flow reads setup +23.2 ps; on the open
       extraction ``u_slice_3`` -9.8 ps at SS and +11.7 ps at FF, every
       other slice within 5.0 ps; 14 hold buffers taken out

The global routes were no guide for the far slices' clocks: between the
rounds of the route stage and the second global route after the repairs,
``u_slice_5`` moved from +10.5 ps to +56.2 ps and ``u_slice_3`` from +0.4 ps
to -37.5 ps (r12), and the extraction after detailed routing differed
from the global routes by -40 to +15 ps. The far slices' clocks reach them
from the repeater fields at the channel crossings. Only the ECO, on exact
extraction, balances them. Sign-off's extraction then read the far slices
7.4 ps later at SS and 6.1 ps later at FF than the flow's (r12b), and the
ECO now balances for that reading.

A far slice's clock lags more at FF than at SS, because more of its path
is wire: at r12c the gap was 12.0 ps at ``u_slice_3`` and 17.7 ps at
``u_slice_5``. Delay buffers and thresholds move both corners in the ratio
of cell delays, about 0.6, so a slice with a gap near 20 ps has hardly any
setting that keeps both within 10 ps.

The tree builder read the mean insertion plus 80 ps and delayed the
register tree's mean by 32 ps to meet it (476.7 ps on placement estimates
against 444.4 ps at ``eff714e``), unevenly: at sign-off the registers of
the head ports stand up to 69 ps before the spine's mean, which is the
reference of their input budgets. The top's worst setup path is now
``head7_valid`` into its port register, at +4.3 ps (r12b) and +6.0 ps
(r12c), against +32.4 ps at ``eff714e``. The flow reads that path at
+21.6 ps, because its reference register for the port budgets arrives
17.5 ps earlier than sign-off's.

What was changed
----------------

* Budgets split again from the measured layouts, in the slice's
  constraints, with the scan pins' budgets by mode.
* ``make site-legs``: the slice's pin sessions in the sign-off timer, every
  pin judged in every mode, a budgets table with both sides' margins, a
  failure on any row below zero margin and on a site reference more than
  10 ps from the spine's mean; part of ``make signoff``.
* The slice's floorplan keeps its pins 0.3 um off the top's M7 strap
  columns; the top's floorplan check fails on a pin under a strap; ``make
  far-legs`` counts the legs drawn over 1.3 times their span.
* The layout stages of the top time the slices by budget views
  (``flow/budget_view.py``); sign-off and the final reports read the views.
* The slices are balanced to their mean insertion at the tree stage, the
  route stage and the ECO; the slice's view session writes the insertion
  table that they use.
* The spine's M5 straps stop 1.2 um short of the near slices' pin edges.
* The ECO and the final report read the constraints again on the
  extracted wires, remove the buffers that the repair leaves idle, and
  route again the far legs near the slew limit.

Figures
-------

Layout r12f against release 1.1 (``eff714e``), at sign-off (``signoff
run --only slack,electrical`` at the top, ``slack,electrical,ir`` at the
slice), and the site tables of ``make site-legs``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eff714e``
     - r12f
   * - site table rows below zero margin (legs, budgets)
     - 76 of 176, 18 of 24
     - 0 of 176, 0 of 24
   * - worst top margin late, early
     - -90.5 ps, -9.0 ps
     - +43.0 ps, +18.8 ps
   * - worst slice margin late, early
     - (budgets of 330 ps)
     - +30.0 ps, +22.9 ps
   * - references from the spine's mean, SS
     - -18.9 to +19.0 ps
     - -7.5 to +5.4 ps
   * - references from the spine's mean, FF
     - -4.6 to +15.2 ps
     - -6.1 to +10.7 ps
   * - slice pins under the top's M7 straps
     - 1408 of 5472
     - 0
   * - far legs drawn over 1.3 times their span
     - 145
     - 102
   * - worst slew, SS
     - 298.7 ps (``u_slice_3/scan_en``)
     - 292.6 ps (a hint queue register)
   * - slice setup, hold, static drop
     - +16.3 ps, +11.9 ps, 0.90%
     - +13.1 ps, +11.9 ps, 0.84%
   * - top setup, hold
     - +32.4 ps, +10.1 ps
     - +3.7 ps, +12.2 ps
   * - top cells at finish
     - 48,949
     - 52,589

The slice's setup moved with its placement, and its worst path is inside
it. The top's setup fell to +3.7 ps on ``head7_valid`` into its port
register, which the tree now clocks up to 69 ps before the spine's mean
(section Top runs); that path is not a slice path, and it is the top's
setup that this work gave away. The top has 3,640 more cells, the repairs
of closing against the budget views.

Whole sign-off of the development build
---------------------------------------

After the runs above, ``signoff run`` with no ``--only`` ran on the
development build of ``6bcfd2a`` (the slice's configuration as of
``5bb2e53``), first on the slice and then on the top. It is not the release
run: that must be one ``make signoff`` call on a clean checkout. Slice::

    PASS  equiv        6 of 6 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 197 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  ir           2 of 2 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 913 s
            note: survivor 6 (all): rtl/clock_gate.sv:9: ...
            note: survivor 92 (control): rtl/attribution_slice.sv:452: ...
            note: survivor 104 (control): rtl/attribution_slice.sv:473: ...
    PASS  sdc          20 of 20 items passed, 940 s
    SIGNOFF PASS attribution_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  slack        36 of 36 items passed, 456 s
    PASS  electrical   13 of 13 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  clocks       16 of 16 items passed, 1759 s
    PASS  mutants      2 of 2 items passed, 2526 s
            note: survivor 19 (all): rtl/tag_ram.sv:32: u_slice_5.u_tag_ram.forward_data[4] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 3655 s
    FAIL  record       29 of 31 items passed, 0 s
            fail cell_area_um2: 9765.7, recorded as 9515.6 (within 190)
            fail setup_slack_ns: 0.0037, recorded as 0.032434 (within 0.0148)
    SIGNOFF FAIL restharrow_hat (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top's layout passes, and the record check fails: it
holds the top to the figures recorded at ``eff714e`` (``runs/signoff.csv``),
and the setup slack fell by 28.7 ps against 14.8 ps allowed, and the cell
area grew by 250.1 um2 against 190. Those are the two figures that this
work gave away at the top (section Figures), and they keep the top from a
release until the setup is won back.

The top's mutant check names only survivor 19: mutants 6, 8 and 93 are
caught by the revised ``review`` test. The slice's survivors are the three
that change no output (run record *mutants-survivors*). The top's static
drop is 1.43% on VDD and 1.28% on VSS, as at ``eff714e``.

What failed or went unchecked
-----------------------------

* At r12f two references stayed over 10 ps at FF (``u_slice_3`` +10.7
  ps, ``u_slice_5`` +10.2 ps). After the runs r13 to r13d one stays over:
  ``u_slice_3``, -10.9 ps at SS and +11.3 ps at FF on the release's layout
  (r13d), so ``make site-legs`` fails there. Its FF-to-SS gap of 22.2 ps
  is the largest of the far slices, and why was not found (*Slice port
  budgets*, section What the margins show).
* The top's setup was +3.7 ps at r12f. It came back to +35.4 ps at r13c,
  whose head ``port_valid`` registers stood past the port register skew
  that sign-off allows; with that bounded, the release's layout (r13d)
  gives +10.7 ps, on ``hint_ready`` into the hint port (+20.9 ps on the
  same path at r12f), against +32.4 ps at ``eff714e``. Hanging the slices
  on the built tree instead, with the builder left to the registers, was
  not tried.
* The flat timing, the correlation run, the hand-off views and the release
  runs ran on the release's layout (r13d) only, in run record
  *release-1.2*.
* In a session with the budget views, the slew of one far leg read
  152.0 ps where the views give 263.5 ps; the cause is not found, and the
  ECO reads the views.
* The slice's allowances of the derivation came from the router's timer,
  which reads output slacks 15 to 33 ps below the sign-off timer's; the
  budgets were not split again after the sessions moved to the sign-off
  timer.
* 102 far legs are still drawn over 1.3 times their span, none at a strap:
  the rest go round crowded M7 tracks. The ECO's steps for far legs stay,
  since the figures still ask for them: at r12f it routed three legs again
  (one at 321.6 ps on its own extraction) and spaced 36, and without the
  last of those steps one leg read 361.4 ps at sign-off (r12d).
