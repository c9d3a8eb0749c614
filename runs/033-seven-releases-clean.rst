Run 033: one clean make signoff for the seven releases, at release 2.0's skew trim
==================================================================================

Release 2.0 is commit 052e25f (run 032). We cloned the tree into an empty
folder outside the project's own and ran
``make signoff SIGNOFF_ARGS="--release -j 8"`` there, as in run 031.

The first attempt, at 052e25f, stopped after release 1.0 (23 minutes):
sign-off's rebuilt check found release 1.0's FF view with the two timing
groups at ``hresetn`` and ``rst_n`` (to ``clk`` and to ``hclk``) in the
other order than the committed view's, with the same values. The model
writer's order of those groups changes between runs; run 031 had met the
committed order in all fourteen views. 7f9374b sorts each pin's timing
groups by their related pin, keeping each clock's groups in the writer's
order. Every committed view of releases 1.0 to 2.0 is already in that
order and comes out of the sort unchanged, and the failed rebuild's FF
view came out equal to release 1.0's.

The second attempt ran from a clean clone of 7f9374b and ended with every
step done in 165 minutes: releases 1.0 and 1.1, then 1.3 and 1.4 in one
stream beside 1.2 and 2.0 in another, then release 1.5 and its tables, and
last release 2.0's macro and finder tables and its view check.

Sign-off
--------

Each release gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-2.0: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.4: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler-1.5: 31 passed; not applicable: lock, antenna, levels

The lock check does not apply in a clone outside the project's folder; in
the tree it passes (run 032). Every other check ran.

.. list-table::
   :header-rows: 1

   * - Release
     - Setup SS (ns)
     - Hold FF (ns)
     - Power TT (mW)
     - Register skew (ps)
   * - 1.0
     - 0.026885
     - 0.006802
     - 65.25
     - 20.6
   * - 1.1
     - 0.026885
     - 0.009311
     - 65.26
     - 20.6
   * - 1.2
     - 0.022695
     - 0.011402
     - 71.40
     - 42.2
   * - 1.3
     - 0.026738
     - 0.006738
     - 65.35
     - 25.8
   * - 1.4
     - 0.026726
     - 0.009452
     - 65.37
     - 25.8
   * - 1.5
     - 0.025543
     - 0.012026
     - 51.22
     - 45.7
   * - 2.0
     - 0.023059
     - 0.014245
     - 51.68
     - 20.5

Own checks
----------

Every release's own checks ran: equivalence, scan shift through all 16
chains and the four-state reset check on each netlist, the Vt share,
utilization and clock tree report, and each release's extra checks. For
release 2.0: ``make spare-plan-2.0`` rebuilt the plan from the committed
trial profile equal to the committed plan, so the release was laid out
once; the spare check passed (784 spares and 784 tie cells in 35
clusters), the floorplan and scan check 14 of 14; the flow's global route
ended with 4 overflowed tracks and the scratch route with none.

The tables that run 031 did not reach ran here:

- release 1.5's view check passes at SS and FF, and its spare finder
  gives run 028's finding again (29 of ECO 2's 30 delay cells find a spare;
  ``delay29`` finds none that the other delay cells leave free);
- ``make macros-2.0`` gives the figures of run 032 (worst macro hold at FF
  +11.8, +12.1 and +14.2 ps for releases 1.4, 1.5 and 2.0);
- release 2.0's spare finder places 29 of the final layout's 30 delay
  cells, as in run 032 (``delay6`` finds none that leaves the 60 ps setup
  reserve);
- release 2.0's column pin check and view read-back pass at SS and FF.

Layouts and views
-----------------

Every final DEF that the run built equals, byte for byte, the one in the
tree from which the releases were made: releases 1.0, 1.1, 1.2, 1.3, 1.4,
1.5 and 2.0. Release 2.0's LEF and Liberty views equal ``views/2.0/``, and
the committed views of every release were held by sign-off's rebuilt check
and passed.
