Run 010: the frozen design signed off under the outline goal
============================================================

The locked limits now hold the outline fixed at the RTL freeze, a goal of
at most 22,297 um2 of die area. We copied the lock into the project
(commit 4d80497) and took the frozen design through the whole sign-off on
one freshly built layout: commit 8a0e9b2 cloned into an empty folder beside
the locked files, then ``make signoff SIGNOFF_ARGS="--record -j 8"``. That
commit also carries the new hand-off views, whose LEF and Liberty sign-off
now holds to the committed ones.

The run took 40 minutes and ended with exit 0. The flow gave the DEF of
runs 007 to 009 byte for byte, and the views equalled the committed ones.
Our own checks::

    checks: all passed, see .../signoff-checks/func.rpt      (also shift, flow)
    scan_shift: all 16 chains shift, log in build/flow/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/flow/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.5% of 48955, within 32.0%
    report_utilization: core 54.1% of 20729 um2
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

The equivalence check proved the final netlist equal to the RTL with
``scan_en`` held at 0 (exit 0). Sign-off, with its notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  clocks       16 of 16 items passed, 819 s
    PASS  routing      6 of 6 items passed, 871 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrs_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal items read ``die_area_um2: 22296 (at most 22297)`` and
``bench_samples_per_cycle: 1 (at least 0.9)``. The rebuilt items read
``views/vrs_sampler.lef: equals build/flow/views/vrs_sampler.lef`` and
``0 entries differ`` for both Liberty views.

Figures
-------

``--record`` wrote ``runs/signoff.csv`` again, and the file did not change:
every recorded figure equals run 007's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 010
   * - setup slack at SS
     - +26.9 ps
     - +26.9 ps
   * - hold slack at FF
     - +6.8 ps
     - +6.8 ps
   * - die area
     - 22,296.4 um2
     - 22,296.4 um2
   * - placed cells, standard-cell area
     - 48,955, 7,730.7 um2
     - 48,955, 7,730.7 um2
   * - power at the workload (TT)
     - 65.25 mW
     - 65.25 mW
   * - static drop
     - 2.15%
     - 2.15%
   * - clock skew, clock-pin slew (sign-off)
     - 20.6 ps, 29.8 ps
     - 20.6 ps, 29.8 ps
   * - coverage, mutants
     - 99.6% / 97.6%, 93.3% / 100%
     - 99.6% / 97.6%, 93.3% / 100%
   * - samples per busy cycle, lane occupancy
     - 1.000, 0.9326
     - 1.000, 0.9326

Power and drop at SS
--------------------

For the integration notes we also ran sign-off's power and drop checks at
the slow corner on the same layout, from the project's checkout
(``signoff run --only power,ir -D power_corner=SS``). Both passed: 63.5 mW
at the workload (53.6 mW in the macros), and a drop of 2.48% (15.6 mV) on
``VDD`` and 2.30% on ``VSS``, at the high queue register file. This is no
sign-off figure; the specification's drop is judged at TT.
