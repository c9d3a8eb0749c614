Run 029: one clean make signoff for the six releases
====================================================

Commit ebcf463 is release 1.5. We cloned it into an empty folder, copied
the locked files in (they equal the committed ones), and ran
``make signoff SIGNOFF_ARGS="--release -j 8"``, which rebuilds and signs
off releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 one after the other, each
followed by its own checks. The make ran through without a stop: exit 0
after 10,487 s (175 minutes). Releases 1.0 to 1.4 took 148 minutes,
release 1.5 the rest. The clone had no changed file afterwards
(``git status`` empty).

Sign-off
--------

Each release gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler-1.4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler-1.5: 32 passed; not applicable: antenna, levels

Figures from each release's sign-off report (ns as sign-off gives them;
setup at SS and hold at FF, functional mode):

.. list-table::
   :header-rows: 1

   * - Release
     - Setup SS
     - Hold FF
     - Setup TT
     - Drop
     - Bench cycles
     - Power TT (mW)
   * - 1.0
     - 0.026885
     - 0.006802
     - 0.306572
     - 2.145%
     - 17,371
     - 65.25
   * - 1.1
     - 0.026885
     - 0.009311
     - 0.306572
     - 2.145%
     - 17,371
     - 65.26
   * - 1.2
     - 0.022695
     - 0.011402
     - 0.276577
     - 1.597%
     - 17,400
     - 71.40
   * - 1.3
     - 0.026738
     - 0.006738
     - 0.306480
     - 2.146%
     - 17,371
     - 65.35
   * - 1.4
     - 0.026726
     - 0.009452
     - 0.225966
     - 2.146%
     - 17,411
     - 65.37
   * - 1.5
     - 0.025543
     - 0.012026
     - 0.303422
     - 1.199%
     - 17,411
     - 51.22

Release 1.5 meets its goals: 51.22 mW at TT against at most 54.0, 17,411
bench cycles against exactly 17,411, and hold at FF 0.012026 against at
least 0.0093; its two gate faults fail the bench.

Own checks
----------

Each release: the layout checks, equivalence of each netlist with its RTL
(exit 0), scan shift through all 16 chains, the four-state reset check (3
runs), SLVT 5.5%, 5.5%, 7.1%, 5.3%, 5.3% and 5.1%, utilization 54.1%,
54.1%, 55.3%, 54.7%, 54.7% and 54.8%, and every port register within
30 ps of its clock's mean arrival. Releases 1.3 and 1.4 passed their
checks as in run 027 (spare plan, spare check, finder, floorplan and scan,
global route from scratch, connection table, wire table, masks, arrivals).
Release 1.5::

    spare-plan-1.5: flow/spare_plan_1_5.tsv is up to date
    check_spares: PASS: layout and list, 807 spares and 807 tie cells in 38 clusters
    check_floorplan: all 13 checks pass
    congestion: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere
    spare_wire_delay: 30 delay cells; setup lost = 93.1 ps + 1.615 ps per um of detour (twice the finder's distance)
    spare_finder: FAIL: 1 of 30 gates found no spare

The finder's line is the finding that run 028 gives for release 1.5's
spare list, which the target keeps as its result. The macro clock and pin
tables (``make macros-1.5``) gave a worst macro clock slew of 54.8 ps at SS
and 28.2 ps at FF and a worst macro pin hold of +12.1 ps at FF; the tree's
tables, timed again once their rules named the layout and extraction,
equal them line for line, and so do the finder's log and the power plan's
summary.

Layouts
-------

Every final DEF that the run built equals, byte for byte, the one in the
tree from which the releases were made: releases 1.0, 1.1, 1.2, 1.3, 1.4
and 1.5, so the shared stages rebuild the earlier releases unchanged beside
release 1.5's own. Release 1.5's synthesized netlist and its layout before
the hold round equal the tree's as well. The committed views of every
release were held by sign-off's rebuilt check and passed.

CI
--

``.ci/run`` on a fresh clone of 614da4f, with an empty HOME, passed in
618 s (10.3 minutes, exit 0), against the 20-minute bound, while this run
was going. It ran release 1.5's bench with the gate assertions
(``signoff-function-1.5``: design, bench and coverage passed). On a fresh
clone of dd5c178, this record's commit, whose Makefile changes only the
prerequisites of the macro and finder tables, it passed in 575 s (exit 0).
