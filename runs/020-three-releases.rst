Run 020: the three releases from a clean checkout of release 1.2
================================================================

Release 1.2 is commit e2d70d2. We cloned it into an empty folder beside the
locked files, copied them in (the checkout then showed no change), and ran
``make signoff SIGNOFF_ARGS="--release -j 8"``, which rebuilds and signs
off the three releases one after the other: release 1.0, release 1.1 (the
ECO on the 1.0 database) and the 1.1 GHz grade (its own synthesis and
layout). It ended with exit 0 after 81 minutes; 1.0 took 27, 1.1 28 and
the grade 26. A CI run shared the machine for the first two minutes.

Every layout equals the one signed off before, byte for byte: the 1.0 DEF
is release 1.0's, the 1.1 DEF and netlist are run 015's, and the grade's
DEF is layout 5 of runs 018 and 019, whose LEF equals ``views/1.2/`` and
release 1.1's.

Our own checks and sign-off, for each release in turn (notes and the
clock-tree tables left out; paths shortened)::

    checks: all passed, see .../build/flow/signoff-checks/func.rpt
    checks: all passed, see .../build/flow/signoff-checks/shift.rpt
    checks: all passed, see .../build/flow/signoff-checks/flow.rpt
    scan_shift: all 16 chains shift, log in build/flow/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/flow/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.5% of 48955, within 32.0%
    report_utilization: core 54.1% of 20729 um2
    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival
    checks: all passed, see .../build/eco1/signoff-checks/func.rpt
    checks: all passed, see .../build/eco1/signoff-checks/shift.rpt
    checks: all passed, see .../build/eco1/signoff-checks/flow.rpt
    scan_shift: all 16 chains shift, log in build/eco1/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/eco1/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.5% of 49003, within 32.0%
    report_utilization: core 54.1% of 20729 um2
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival
    checks: all passed, see .../build/g1100/signoff-checks/func.rpt
    checks: all passed, see .../build/g1100/signoff-checks/shift.rpt
    checks: all passed, see .../build/g1100/signoff-checks/flow.rpt
    scan_shift: all 16 chains shift, log in build/g1100/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/g1100/views/vrs_sampler.v
    report_vt_share: SLVT cells are 7.1% of 51423, within 32.0%
    report_utilization: core 55.3% of 20729 um2
    SIGNOFF PASS vrs_sampler_1100: 31 passed; not applicable: frozen, antenna, levels

For each release, between the layout checks and scan shift, the
equivalence checker found the final netlist equivalent to that release's
RTL (exit 0). All three ``report.json`` files hold ``"release": true`` and
the verdict PASS. The grade's record check compared its figures with the
rows of run 019 and passed (31 checks, against 30 in run 019 where record
only wrote).

Figures from sign-off::

    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17371 synth_cells=45098 die_area_um2=22296 core_area_um2=20729 cell_area_um2=7730.7 wire_length_um=3.2945e+05 power_mw=65.249 period_ns=1 setup_slack_ns=0.026885 hold_slack_ns=0.006802 timed_endpoints=41298 exceptions=18 excepted_endpoints=2362 max_delays_ns=1 multicycles=7 lane_occupancy=0.9326
    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17371 synth_cells=45126 die_area_um2=22296 core_area_um2=20729 cell_area_um2=7734.3 wire_length_um=3.3153e+05 power_mw=65.255 period_ns=1 setup_slack_ns=0.026885 hold_slack_ns=0.009311 timed_endpoints=41298 exceptions=18 excepted_endpoints=2362 max_delays_ns=1 multicycles=7 lane_occupancy=0.9326
    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17400 synth_cells=46277 die_area_um2=22296 core_area_um2=20729 cell_area_um2=7971.4 wire_length_um=3.3056e+05 power_mw=71.398 period_ns=0.909 setup_slack_ns=0.022695 hold_slack_ns=0.011402 timed_endpoints=41298 exceptions=18 excepted_endpoints=2362 max_delays_ns=0.909 multicycles=7 lane_occupancy=0.9326

Not checked here: the views read back in a context (``make view-check``),
which ran on release 1.0 only (run 012), and the static drop at SS, which
sign-off judges at TT (runs 018 and 019 give SS).

CI
--

``.ci/run`` in a fresh clone of commit 556e373 (this record's commit
without this section), with the locked files copied in and an empty HOME,
ended with exit 0 in 11.0 minutes. It now also took the grade through
synthesis, global placement, the layout checks, equivalence of the placed
netlist, the early sign-off (lock, placement, constrained, exceptions and sdc:
5 passed) and the floorplan
and scan check (13 of 13).
