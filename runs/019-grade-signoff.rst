Run 019: sign-off of the 1.1 GHz grade in the tree
=================================================

``make signoff-1.2 SIGNOFF_ARGS="-j 8"`` on the tree of commit b336dfe
(layout 5 of run 018, with ``views/1.2/`` committed), which runs our own
checks on the grade and then ``signoff run signoff/vrs_sampler_1100.toml``.
All checks passed but ``record``, since ``runs/signoff.csv`` had no row for
the grade yet; the make stopped there, before the clock-tree report, which
was then run by hand with the same command line. A second sign-off run with
``--record`` wrote the grade's figures into ``runs/signoff.csv``, committed
with this record.

Our own checks
--------------

From the make output::

    checks: all passed, see .../build/g1100/signoff-checks/func.rpt      (also shift, flow)
    scan_shift: all 16 chains shift, log in build/g1100/scan-shift/scan_shift.log
    reset_check: release both: 12 passed, 0 failed
    reset_check: release rst_n: 8 passed, 0 failed
    reset_check: release hresetn: 12 passed, 0 failed
    reset_check: 3 runs pass on build/g1100/views/vrs_sampler.v
    report_vt_share: SLVT cells are 7.1% of 51423, within 32.0%
    report_utilization: core 55.3% of 20729 um2
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

Between the layout checks and scan shift, the equivalence checker found the
grade's netlist equivalent to release 1.1's patched RTL (exit 0); its
summary line has the form quoted in ``tools/README.rst``. The clock-tree report gives, per
corner, the mean insertion over all 9,914 ``clk`` registers, gated ones
included, and their spread (late arrivals):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - min to max (ps)
     - spread (ps)
     - worst port register offset (ps)
   * - SS
     - 304.5
     - 203.0 to 332.9
     - 129.9
     - -17.9 (scan), -15.4 (sample)
   * - TT
     - 227.0
     - 154.5 to 251.5
     - 97.0
     - -12.7 (scan)
   * - FF
     - 182.6
     - 126.2 to 204.4
     - 78.2
     - -9.8 (scan)

The closure report's figures (run 018) count rising-edge registers midway
between early and late, so they are lower.

Sign-off
--------

With its notes left out::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        36 of 36 items passed, 153 s
    PASS  corners      11 of 11 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 164 s
    PASS  crossings    8 of 8 items passed, 181 s
    PASS  macros       11 of 11 items passed, 197 s
    PASS  bench        15 of 15 items passed, 340 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  rtl          7 of 7 items passed, 516 s
    PASS  power        4 of 4 items passed, 548 s
    PASS  gatesim      22 of 22 items passed, 637 s
    PASS  ir           2 of 2 items passed, 646 s
    PASS  constrained  19 of 19 items passed, 663 s
    PASS  clocks       16 of 16 items passed, 663 s
    PASS  exceptions   3 of 3 items passed, 663 s
    PASS  sdc          23 of 23 items passed, 664 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  mutants      2 of 2 items passed, 735 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 74 s
    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17400 synth_cells=46277 die_area_um2=22296 core_area_um2=20729 cell_area_um2=7971.4 wire_length_um=3.3056e+05 power_mw=71.398 period_ns=0.909 setup_slack_ns=0.022695 hold_slack_ns=0.011402 timed_endpoints=41298 exceptions=18 excepted_endpoints=2362 max_delays_ns=0.909 multicycles=7 lane_occupancy=0.9326
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vrs_sampler_1100: run once with --record, and commit it
    SIGNOFF FAIL vrs_sampler_1100 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The second run, ``signoff run signoff/vrs_sampler_1100.toml --record -j 8``
on the same tree and layout, wrote the figures and passed every check::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17400 synth_cells=46277 die_area_um2=22296 core_area_um2=20729 cell_area_um2=7971.4 wire_length_um=3.3056e+05 power_mw=71.398 period_ns=0.909 setup_slack_ns=0.022695 hold_slack_ns=0.011402 timed_endpoints=41298 exceptions=18 excepted_endpoints=2362 max_delays_ns=0.909 multicycles=7 lane_occupancy=0.9326
    SIGNOFF PASS vrs_sampler_1100: 30 passed; not applicable: frozen, antenna, levels, record

The release bars were not applied in either run; run 020 applies them from
a clean checkout.
