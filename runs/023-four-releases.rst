Run 023: the four releases from a clean checkout of release 1.3
================================================================

Release 1.3 is commit 6b2a3dd. We cloned it into an empty folder beside the
locked files, copied them in, and ran ``make signoff SIGNOFF_ARGS="--release
-j 8"``, which rebuilds and signs off releases 1.0, 1.1, 1.2 and 1.3 one
after the other. It ran for 107 minutes. All four sign-offs passed with the
release bars and their recorded figures compared, but ``make`` ended with
exit 2 in release 1.3's own checks after sign-off::

    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 32 passed; not applicable: antenna, levels
    spare-plan: flow/spare_plan.tsv is up to date
    check_spares: PASS: layout and list, 807 spares and 807 tie cells in 38 clusters
    spare_finder: 90 gates, worst distance 40.840 um at _12868_
    FAIL     design and chain list: no floorplan at build/flow/floorplan/vrs_sampler.def

``spares-floorplan`` named release 1.0's floorplan DEF by a variable that
the Makefile sets further down, so its prerequisite was empty and nothing
built the file; in the working tree it existed from CI. Commit f5230df
names the path. In the same clone, pulled to f5230df, the three steps that
had not run then passed (``make spares-floorplan``, ``spares-congestion``,
``spare-leaves``)::

    pass     scan chain members: 9959 scan flops, each in one chain, 38 spare flops in none
    check_floorplan: all 13 checks pass
    eco1: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere
    rel13: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere

So the whole of ``make signoff`` has not yet passed in one run from a clean
checkout of one commit; that run is open.

Every layout equals the one signed off before: the DEF and netlist of 1.0,
1.1 and 1.2 byte for byte (1.2 also after the register-file grid's pattern
fix), and release 1.3's DEF and spare list equal those of run 022. Release
1.3's own checks in the run::

    checks: all passed, see .../build/rel13/signoff-checks/func.rpt
    checks: all passed, see .../build/rel13/signoff-checks/shift.rpt
    checks: all passed, see .../build/rel13/signoff-checks/flow.rpt
    equivalence: equivalent (exit 0), see .../build/rel13/signoff-equivalence/ (the log)
    scan_shift: all 16 chains shift, log in build/rel13/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/rel13/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.3% of 50617, within 32.0%
    report_utilization: core 54.7% of 20729 um2
    figures: ... power_mw=65.354 period_ns=1 setup_slack_ns=0.026738 hold_slack_ns=0.006738 ...
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

CI
--

``.ci/run`` in a fresh clone of 6b2a3dd with an empty HOME ended with exit
0 in 9.3 minutes, with the spare list checked against the plan and the
spare checks' bad inputs rejected.
