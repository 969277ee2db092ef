coverage-first
==============

The sign-off command's coverage check runs every bench run of a level with
line and branch coverage and needs 90% of each. At the top the slice's RTL
counts once, reached through its eight instances by the top's runs alone.
Both levels passed from the first run, the slice at 99.5% of its lines and
the top at 98.0% of its branches. The points that no run reached were these
(the slice's two are among the top's):

::

   rtl/attribution_slice.sv:762   attribution_slice  else       end else if (s4_counted) begin
   rtl/attribution_slice.sv:794   attribution_slice  cond_then  s4_new_total = (s4_old_total == 20'hF_FFFF) ? ...
   rtl/attribution_slice.sv:1373  attribution_slice  case       default: begin
   rtl/attribution_slice.sv:1567  attribution_slice  case       default: begin
   rtl/config_axi.sv:189          config_axi         elsif      if (start_write && write_blocked) begin
   rtl/config_axi.sv:194          config_axi         elsif      if (start_read && read_blocked) begin
   rtl/config_axi.sv:199          config_axi         cond_then  s_axi_rdata <= busy_abort ? '0 : response_data;
   rtl/entry_merge_apply.sv:47    entry_merge_apply  cond_then  assign total = (total_sum > 26'hFF_FFFF) ? ...
   rtl/entry_summary.sv:44        entry_summary      cond_then  total = (entry[39:36] != 4'd0) ? 20'hF_FFFF : ...

The top's runs never took a folded total to 2^20 - 1 or 2^24 - 1, which
only the slice bench did, and never had a core reset meet an AXI access at
the cycle in which the slave sees it. The rest is code that no input
reaches.

New tests
---------

The top bench has a new run, ``limits``. Three lines in slices 1, 3 and 5
start with folded totals of 2^20 - 2, 2^20 - 1, 2^20 + 7, 2^24 - 3 and
2^24 - 1 and with slot counts at or near 2047. Pending hits merge into them,
the third line with its fill held and beat 1 returned first, and hits
follow. A clear and a new owner on a folded page, and a second host on a
count of 2047, must give exact hints (cold to owned with total 1, owned to
shared with total 2048). After a flush the saturated entries are compared
exactly with the table, and records then merge again into the written-back
entries.

The ``reset_core`` run gained a sweep. A core reset of 16 cycles starts at
each ``clk`` cycle from 12 cycles before to 10 cycles after an AXI access is
offered, for a write in each of the three channel orders, a read, and a write and a
read offered together. Every answer must be OKAY or SLVERR, and both must
occur for each kind of access. An access with a handshake before the reset
ends and its answer after it must get SLVERR. A read answered OKAY must
return the value written before the reset or the reset value, and the
registers must hold their reset values afterwards unless the write was taken
after the reset. These are the rules of the interface specification, section
Where requests meet (AXI accesses during a core reset).

Both new checks were seen to fail on bad RTL, made as copies in the build
folder. With the saturation taken out of the merge's total in
``entry_merge_apply``, the ``limits`` run failed:

::

   FAIL limits cycle 1271: total saturated in a merge: page 0000016c3 holds folded{hosts 111f total 7}, expected folded{hosts 111f total 16777215}

With a write blocked by the reset answered OKAY in ``config_axi``, the sweep
failed:

::

   FAIL reset_core cycle 6348: write taken at cycle 6324 in the core reset and answered at 6346 after it got 00

A third copy, in which an aborted read returns the registers' last data
instead of zero, passed. The registers already answer zero to a read that
they take in reset, and an abort happens only to such a read, so the select
at ``config_axi.sv:199`` changes no output.

No slice run was added, because a design description holds twelve runs at
most and the slice has twelve. The top now has twelve as well.

Exclusions
----------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level
     - Lines
     - Reason
   * - both
     - ``default`` arms of the completion engine and the flush sequencer
     - Each state uses five of the eight codes of three bits, and the reset
       and every transition give a used code.
   * - top
     - ``else`` of ``if (s4_counted)``, with the covered arm of the same
       line
     - The head ingress drops op 3 records and the crossbar sends zero when
       it grants nothing, so no slice sees op 3 at the top. The slice bench
       reaches the arm with the data of idle cycles and dropped records.

The text of an exclusion matches a source line, so the second entry also
takes out the covered ``else if`` arm of line 762. That lowers the covered
count by one and raises no figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, before
     - Lines, after
     - Branches, before
     - Branches, after
   * - slice
     - 99.501 % (797 of 801)
     - 100 % (797 of 797)
     - 99.369 % (315 of 317)
     - 100 % (315 of 315)
   * - top
     - 98.995 % (1084 of 1095)
     - 100 % (1087 of 1087)
     - 97.964 % (433 of 442)
     - 100 % (438 of 438)

``make coverage`` runs both checks and fails when either fails. It was seen
to fail on a design description whose only run names an unknown test:

::

   ERROR coverage     1 of 2 items passed, 59 s
           error run: run test=none of slice_tb does not pass: BENCH FAIL 1 errors in none, after: ERROR cycle 2: unknown test none

Every top run passes in Verilator through the sign-off command's bench check
and in the four-state simulator. The top's runs took 26.1 s and 27.9 s of
simulation together in two runs of the bench check, against 26.5 s before
and the limit of 40 s. The mutant checks still pass with the survivors that
the *mutants-first* record lists, 28 of 30 and 19 of 20 at the top and 29 of
30 and 17 of 20 at the slice. The gate-level runs of the sign-off command
were not run on the new tests.
