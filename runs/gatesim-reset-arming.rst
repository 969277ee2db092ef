gatesim-reset-arming
====================

The whole sign-off run of the top (run record *signoff-top*) failed gatesim
on every bench run from two of the three random starts. Each run stopped at
time 0 in the slice RTL, which the top simulates beside its own netlist:

::

    FAIL  gatesim      0 of 24 items passed, 445 s
    fail synth/test=workload: fails from seed2, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_2.u_request_queue.request_credits_bounded: 'assert' failed.
    fail final/test=workload: fails from seed1, seed3: %Error: slice_request_queue.sv:144: Assertion failed in hat_tb.dut.u_u_slice_0.u_request_queue.request_credits_bounded: 'assert' failed.

The other eleven bench runs failed in the same way on both netlists.

Cause
-----

The checks of the slice, its request queue and its hint queue are disabled
until a flag is set by a clock edge with the slice's reset asserted. The
flag itself had no reset and no initial value. The gate-level runs start
every variable that has no initial value at random, so the flag could start
at one while the credit and occupancy counters held random values. At the
top, each slice's reset comes from its own reset stage behind the core reset
synchronizer, a flop of the top's netlist that also starts at random. Where
it started low, the first clock edge at time 0 judged the random counters,
and ``request_credits_bounded`` saw more than the two request credits.

The slice's own gate-level runs never showed it, because its netlist
contains no checks.

Fix
---

The flag now takes its zero from its declaration, in all three modules. A
random start sets only variables without an initial value, and a
declaration's value is in place before any process runs, including one at
time 0, so the checks judge only after the slice's reset has acted. An
``initial`` block was not used, because a second writer of an
``always_ff`` variable is illegal and the four-state simulator's strict
mode refuses it. Verilator's random start (``+verilator+rand+reset+2`` and
all ones), the four-state simulator's own start and its two-state random and
all-ones starts were each tried on a small module, and each kept the
declared zero.

The flag has no load outside the checks, so synthesis removes it. A
synthesis of the slice from the changed RTL gave a netlist byte for byte
equal to the one that the layout was built from (52,207 cells, 12,004
registers).

Deliberate fault
----------------

A copy of the RTL outside the repository returned one credit too many
whenever a credit came back with one credit left:

::

    credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return)
               + CREDIT_BITS'(credit_return && (credits == CREDIT_BITS'(REQ_CREDITS - 1)));

The slice bench's workload run on that copy failed at the first such return,
about 15 cycles after reset, from the bench's own start and from three
random starts:

::

    [11000] %Error: slice_request_queue.sv:145: Assertion failed in slice_tb.dut.u_request_queue.request_credits_bounded: 'assert' failed.

Verdict lines
-------------

The runs after the fix used the layouts of the run record *signoff-top*
(top) and *signoff-slice* (slice), whose netlists the change leaves as they
are.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - top gatesim
     - ``FAIL 0 of 24 items passed``
     - ``FAIL 24 of 25 items passed``, every run from seed1, seed2, seed3
       and ones on both netlists
   * - top design, rtl
     - ``PASS 14 of 14``, ``PASS 6 of 6``
     - ``PASS 14 of 14``, ``PASS 6 of 6``
   * - slice gatesim
     - ``PASS 24 of 24 items passed``
     - ``PASS 24 of 24 items passed``
   * - slice design, bench, rtl
     - ``PASS 14 of 14``, ``PASS 15 of 15``, ``PASS 7 of 7``
     - ``PASS 14 of 14``, ``PASS 15 of 15``, ``PASS 7 of 7``

The one item that still fails at the top is the pending list's own:

::

    fail pending/*: nothing fails under the pending row restharrow_hat:gatesim: remove the row

Not run
-------

The top's bench on RTL, coverage and mutants, and the four-state reset check
were not run after the change. No whole sign-off run was made at either
level. Because the slice RTL has changed, the top's levels check needs a new
whole run of the slice before it can pass.
