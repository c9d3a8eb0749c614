Run 026: a clean make signoff for the five releases
===================================================

Commit 02718da holds release 1.4 (the layout, views and sign-off
configuration of run 025) with the README and integration notes. We cloned
it into an empty folder beside the locked files, copied them in, and ran
``make signoff SIGNOFF_ARGS="--release -j 8"``, which rebuilds and signs off
releases 1.0, 1.1, 1.2, 1.3 and 1.4 one after the other, each followed by
its own checks.

Releases 1.0 to 1.3 passed in 130 minutes. The make then stopped in
release 1.4's build, at the copy of its results::

    cp build/eco2/synth/vrs_sampler.v build/rel14/results/1_synth.v
    cp: cannot stat 'build/eco2/synth/vrs_sampler.v': No such file or directory

The metal-only stage reads the committed connection table, so nothing in
the chain to release 1.4's layout built the patched RTL's netlist, which
the results copy and sign-off's ``files.synth`` need; in the tree it was
there from the plan. 8b00faa makes the netlist a prerequisite of the copy.
We pulled that commit into the same clone and ran ``make signoff-1.4
SIGNOFF_ARGS="--release -j 8"``, which built the netlist, finished the
stage's copy, wrote the views and ran release 1.4's sign-off and own
checks: it passed in 38 minutes with exit 0. The clone had no changed file
afterwards. A whole ``make signoff`` of the five releases without a
stop, on one commit, has not run yet.

Sign-off
--------

Each release gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler-1.4: 32 passed; not applicable: antenna, levels

Own checks
----------

Releases 1.0, 1.1, 1.2 and 1.3: the layout checks of both modes and the
flow SDC, equivalence of each netlist with its RTL (exit 0), scan shift
through all 16 chains, the four-state reset check (3 runs), SLVT 5.5%,
5.5%, 7.1% and 5.3%, utilization 54.1%, 54.1%, 55.3% and 54.7%. Release
1.3's spare plan rebuilt equal to the committed one, the spare check passed
(807 spares and 807 tie cells in 38 clusters), the spare finder gave ECO
1's gates spares within 40.8 um, the floorplan and scan check passed 13 of
13, and global route from scratch left no overflowed edge in 1.1 or 1.3.

Release 1.4, in the same clone::

    checks: all passed (func, shift, flow)
    equivalence: equivalent (exit 0)
    16 passed, 0 failed (scan shift, chain list unchanged)
    reset_check: 3 runs pass on build/rel14/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.3% of 50617, within 32.0%
    report_utilization: core 54.7% of 20729 um2
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival
    eco2-plan: flow/eco2_table.tsv is up to date
    check_spares: PASS: layout and list, 807 spares (58 used, 749 free) and 807 tie cells in 38 clusters
    eco_wires: 58 spares; longest output net 74.4 um at spare_c33_dly_1
    check_floorplan: all 13 checks pass
    mask_diff: changed layers V1 M2 V2 M3 V3 M4
    rel14: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere
    compare_arrivals (FF): 10037 sinks on 425 leaves; largest change 0.56 ps at clkbuf_leaf_2__010391_
    compare_arrivals (SS): 10037 sinks on 425 leaves; largest change 0.94 ps at clkbuf_leaf_2__010391_

The slack and Liberty arc tables equal run 025's.

Layouts
-------

The final DEF of releases 1.0, 1.1, 1.2 and 1.3 equals, byte for byte,
the one in the tree from which they were released, and release 1.0's the
one of its release run. Release 1.4's DEF and netlist equal run 025's.

CI
--

``.ci/run`` on a fresh clone of 02718da, with an empty HOME, passed in
12.4 minutes (exit 0). It applies both ECO patches and runs sign-off's
design, bench and coverage checks on release 1.4, besides the checks of
earlier releases and the bad inputs of the own checks, the used-spare case,
the mask comparison and the route check among them. 8b00faa changes only a
prerequisite of release 1.4's results, which CI does not build.
