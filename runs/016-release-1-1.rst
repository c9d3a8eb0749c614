Run 016: release 1.1 from a clean checkout
==========================================

Release 1.1 is commit 08eb084. We cloned it into an empty
folder beside the locked files and ran ``make signoff SIGNOFF_ARGS="--release
-j 8"``, which rebuilds and signs off both releases one after the other:
release 1.0 (synthesis, the flow to GDS, its views, our own checks and
sign-off), then release 1.1 (the patched copy, its synthesis, the patch
plan, the ECO stage on the 1.0 database, its views, our own checks and
sign-off). It ended with exit 0 after 50 minutes.

Both layouts equal those that were signed off before: the 1.0 DEF is the
release's of run 014, and the 1.1 DEF and netlist equal run 015's byte for
byte. The plan was the same as in run 015::

    eco_plan: 8 register or macro inputs change
    eco_plan: 111 cut points proved equal, 0 signature pairs refuted
    eco_plan: figures: cells added 48, cells removed 48, nets with new or changed pins 217

Our own checks, for each release::

    checks: all passed, see .../build/flow/signoff-checks/func.rpt      (also shift, flow)
    scan_shift: all 16 chains shift, log in build/flow/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/flow/views/vrs_sampler.v
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

    checks: all passed, see .../build/eco1/signoff-checks/func.rpt      (also shift, flow)
    scan_shift: all 16 chains shift, log in build/eco1/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/eco1/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.5% of 49003, within 32.0%
    report_utilization: core 54.1% of 20729 um2
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

Between the layout checks and scan shift of 1.1, the equivalence checker
found the 1.1 netlist equivalent to the patched RTL (exit 0); its own log
line is quoted in ``tools/README.rst``. The equivalence check also proved
the 1.0 netlist equal to the 1.0 RTL.
Sign-off, with its notes left out::

    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  rtl          7 of 7 items passed, 734 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 41 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels

Both ``report.json`` files hold ``"release": true``. Each record check
passed its 20 items against ``runs/signoff.csv`` (within 2%), the 1.0 rows
of run 010 and the 1.1 rows of run 015. The 1.1 goals read::

    cells_added 96 (at most 100), cells_removed 48 (at most 48), cells_resized 0 (at most 0),
    cells_moved 0 (at most 0), nets_rerouted 333 (at most 400)

CI (``bash .ci/run``) passed on the same commit in a fresh clone with an
empty home folder in 5.6 minutes, the patched bench included, and on
c000c5a, which adds the plan's bad-input test, in 8.5 minutes.

Not checked here: the views read back in a context (``make view-check``)
ran on release 1.0 only (run 012); the 1.1 views differ from 1.0's as the
integration notes say.
