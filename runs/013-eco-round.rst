Run 013: one ECO round on the signed-off layout
===============================================

``make eco`` had not been run on a signed-off layout before. We ran it
once on the layout of run 010 to see what it does and whether its result
still routes clean and passes sign-off.

The round reads the routed database with the flow's SDC and the views'
SPEF, which equals sign-off's extraction, repairs timing against the flow's
margins (setup 0, hold 10 ps), legalizes only new and resized cells,
reroutes the nets whose pins moved, and refills. Its result is a flow
variant of its own, which the flow's final report and GDS merge take up.

Before the fix
--------------

Until this run the round read a SPEF from sign-off's folder where one was
left, else the router's own extraction, which gives 10% more wire
capacitance (``tools/README.rst``); it now reads the views' SPEF. Its first
try took the repair's defaults, which pad every end and not only those
under the margin::

    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO RSZ-0132] Resized 343 instances.
    [INFO RSZ-0032] Inserted 1182 hold buffers.
    eco: 3021 nets rerouted

It now passes the flow's hold repair setting, which repairs only the ends
under the margin. The round as committed::

    worst slack max 23.18
    worst slack min 7.51
    [INFO RSZ-0046] Found 42 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   7.508 |   0.000 | u_march.u_setup.g_carry\[7\].held\[28\]$_DFF_P_/D
    final |       1 |      47 |            0 |    +0.0% |  10.092 |   0.000 | u_march.g_lane\[0\].u_lane.delta\[49\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 47 hold buffers.
    worst slack min 10.09
    eco: 96 nets rerouted
        Completing 100% with 4 violations.
        Completing 100% with 0 violations.

The slacks are the flow's, with both corners in one session. Rerun from
the same database, the round gave the same DEF byte for byte.

Sign-off of the result
----------------------

``signoff run --only`` with every layout, logic and timing check on the
patched layout (``-D results=build/flow/eco-results``). The function checks
(design, bench, coverage, mutants) read no layout and were left out, as
were lock, rebuilt and record::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    ERROR goals        1 of 3 items passed
    SIGNOFF FAIL vrs_sampler (not signed off): 22 passed; failed: goals

The goals error is our selection: the throughput goals read figures of the
bench, which was not in the run; the die area goal passed. Every other
check that ran passed.

.. list-table::
   :header-rows: 1

   * -
     - Run 010 layout
     - After the ECO round
   * - placed cells
     - 48,955
     - 49,002
   * - standard-cell area (um2)
     - 7,730.7
     - 7,733.5
   * - setup at SS (ps)
     - +26.9
     - +26.9
   * - hold at FF (ps)
     - +6.8
     - +8.6
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - static drop
     - 2.15%
     - 2.15%

Sign-off's hold rose by 1.8 ps where the flow saw 2.6 ps: the flow times
both corners in one session. The release keeps the run 010 layout, which
is signed off as it is; the round shows that a patch of this size closes
through the same checks.
