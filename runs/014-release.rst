Run 014: release 1.0 from a clean checkout
==========================================

Release 1.0 is commit 4f71180. We cloned it into an empty
folder beside the locked files and ran ``make signoff SIGNOFF_ARGS="--release
-j 8"``: synthesis, the flow to GDS, the hand-off views, our own checks and
the whole sign-off with the release bars, under which an open item fails.
It ended with exit 0 after 35 minutes. The flow gave the DEF of runs 007 to
010 byte for byte. A first attempt with ``make -j3`` stopped at placement,
where the flow's stages of one command line started together; the flow now
runs serially under ``make -j`` (commit 5196058, after the release).

Our own checks::

    checks: all passed, see .../signoff-checks/func.rpt      (also shift, flow)
    scan_shift: all 16 chains shift, log in build/flow/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/flow/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.5% of 48955, within 32.0%
    report_utilization: core 54.1% of 20729 um2
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

The equivalence check proved the final netlist equal to the RTL (exit 0).
Sign-off, with its notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  routing      6 of 6 items passed, 578 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 970 s
    PASS  clocks       16 of 16 items passed, 999 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` holds ``"release": true``. The record check held all 18
figures of ``runs/signoff.csv`` (run 010) within 2%; each equals its
recorded value (the wire length to the rounding of the file). So the
figures of the README's targets table, which come from run 010, are this
run's too: setup +26.9 ps at SS, hold +6.8 ps at FF, 48,955 placed cells,
7,730.7 um2, 54.1% utilization, die 22,296.4 um2, 65.25 mW at TT, a drop of
2.15%, coverage 99.6% and 97.6%, mutants 93.3% and 100%, 1.000 samples per
busy cycle. The committed LEF and Liberty views equal the rebuilt ones.

Nothing stands in ``signoff/pending``, and no check was waived. Not
applicable: ``frozen`` (nothing is frozen), ``antenna`` (ASAP7 has no
antenna rules), ``levels`` (no hardened block) and ``faults`` (no project
fault is listed).

The CI command (``bash .ci/run``, that is ``make ci``) passed on the same
commit in another fresh clone with an empty ``HOME``, in 9 minutes.
