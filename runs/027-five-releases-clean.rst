Run 027: one clean make signoff for the five releases
=====================================================

Commit d8c9095 holds release 1.4 as 8b00faa names it, with run 026's
record. We cloned it into an empty folder beside the locked files, copied
them in, and ran ``make signoff SIGNOFF_ARGS="--release -j 8"``, which
rebuilds and signs off releases 1.0, 1.1, 1.2, 1.3 and 1.4 one after the
other, each followed by its own checks. The make ran through without a
stop: exit 0 after 9,705 s (162 minutes, 8.5 GB peak). Releases 1.0 to 1.3
took 110 minutes, release 1.4 the rest. The clone had no changed file
afterwards (``git status`` empty).

Sign-off
--------

Each release gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler-1.4: 32 passed; not applicable: antenna, levels

Figures from each release's sign-off report (ns as sign-off gives them;
setup at SS and hold at FF, functional mode, which binds in every release):

.. list-table::
   :header-rows: 1

   * - Release
     - Setup SS
     - Hold FF
     - Setup TT
     - Drop
     - Bench cycles
     - Nets rerouted
   * - 1.0
     - 0.026885
     - 0.006802
     - 0.306572
     - 2.145%
     - 17,371
     - (no frozen check)
   * - 1.1
     - 0.026885
     - 0.009311
     - 0.306572
     - 2.145%
     - 17,371
     - 333
   * - 1.2
     - 0.022695
     - 0.011402
     - 0.276577
     - 1.597%
     - 17,400
     - (no frozen check)
   * - 1.3
     - 0.026738
     - 0.006738
     - 0.306480
     - 2.146%
     - 17,371
     - 880
   * - 1.4
     - 0.026726
     - 0.009452
     - 0.225966
     - 2.146%
     - 17,411
     - 170

Release 1.4 meets its goals: hold at FF 0.009452 against at least 0.0093,
17,411 bench cycles against at most 17,443, 170 nets rerouted against at
most 170, and no cell added, removed, resized or moved.

Own checks
----------

Each release: the layout checks of both modes and the flow SDC, equivalence
of each netlist with its RTL (exit 0), scan shift through all 16 chains
(16 passed, 0 failed), the four-state reset check (3 runs, 12, 8 and 12
checks), SLVT 5.5%, 5.5%, 7.1%, 5.3% and 5.3%, utilization 54.1%, 54.1%,
55.3%, 54.7% and 54.7%, and every port register within 30 ps of its clock's
mean arrival. Global route from scratch left no overflowed edge in 1.1, 1.3
or 1.4. Release 1.3: the spare check passed (807 spares and 807 tie cells in
38 clusters), the spare finder gave ECO 1's 90 gates spares within 40.8 um,
and the floorplan and scan check passed 13 of 13.

Release 1.4::

    spare_finder: 58 gates, worst distance 71.874 um at delay29
    eco2-plan: flow/eco2_table.tsv is up to date
    check_spares: PASS: layout and list, 807 spares (58 used, 749 free) and 807 tie cells in 38 clusters
    eco_wires: 58 spares; longest output net 74.4 um at spare_c33_dly_1
    check_floorplan: all 13 checks pass
    mask_diff: changed layers V1 M2 V2 M3 V3 M4
    rel14: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere
    compare_arrivals: 10037 sinks on 425 leaves; largest change 0.56 ps at clkbuf_leaf_2__010391_; 71 leaves change by more than 0.05 ps
    compare_arrivals: 10037 sinks on 425 leaves; largest change 0.94 ps at clkbuf_leaf_2__010391_; 115 leaves change by more than 0.05 ps

The two arrival comparisons are FF and SS, in that order, against release
1.3.

Layouts
-------

Every final DEF that the run built equals, byte for byte, the one in the
tree from which the releases were made: releases 1.0, 1.1, 1.2, 1.3 and
1.4, and release 1.0's also the one of its release run. Release 1.4's
synthesized netlist equals the tree's. The committed views of every
release were held by sign-off's rebuilt check and passed.

CI
--

``.ci/run`` on a fresh clone of 4128bb6 (this record's commit, whose files
beside d8c9095 are records only), with an empty HOME, passed in 817 s
(13.6 minutes, exit 0), against the 20-minute bound.
