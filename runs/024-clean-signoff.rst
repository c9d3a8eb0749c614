Run 024: one clean make signoff for the four releases
======================================================

Commit 654c9ed holds release 1.3 (6b2a3dd) with the Makefile fix of run 023
(f5230df) and that run's record. We cloned it into an empty folder beside
the locked files, copied them in, and ran ``make signoff SIGNOFF_ARGS="--release
-j 8"``, which rebuilds and signs off releases 1.0, 1.1, 1.2 and 1.3 one
after the other and then runs release 1.3's own checks. It ran for 125
minutes (run 023: 107) and ended with exit 0. The clone had no changed file afterwards, so the
committed views and ``runs/signoff.csv`` stood as built and as recorded.

Sign-off
--------

Each release gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 32 passed; not applicable: antenna, levels

The figures that sign-off wrote equal the recorded ones:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power at TT (mW)
     - Cell area (um2)
     - Wire (um)
   * - 1.0
     - +26.9
     - +6.8
     - 65.249
     - 7,730.7
     - 329,450
   * - 1.1
     - +26.9
     - +9.3
     - 65.255
     - 7,734.3
     - 331,530
   * - 1.2 (period 0.909 ns)
     - +22.7
     - +11.4
     - 71.398
     - 7,971.4
     - 330,560
   * - 1.3
     - +26.7
     - +6.7
     - 65.354
     - 7,864.9
     - 332,940

Layouts
-------

The DEF and netlist of 1.0, 1.1 and 1.2 are byte for byte the released
ones. Release 1.3's DEF, netlist and spare list equal those that run 022
signed off.

Own checks
----------

Every own check ran in the same ``make``. For each release: the checks of
the constraints and the flow, equivalence, scan shift through all 16
chains, the four-state reset check, the SLVT share, utilization and the
clock-tree report. From release 1.3's part::

    equivalence: equivalent (exit 0), see .../build/rel13/signoff-equivalence/ (the log)
    scan_shift: all 16 chains shift, log in build/rel13/scan-shift/scan_shift.log
    reset_check: 3 runs pass on build/rel13/views/vrs_sampler.v
    report_vt_share: SLVT cells are 5.3% of 50617, within 32.0%
    report_utilization: core 54.7% of 20729 um2
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival
    spare-plan: flow/spare_plan.tsv is up to date
    check_spares: PASS: layout and list, 807 spares and 807 tie cells in 38 clusters
    spare_finder: 90 gates, worst distance 40.840 um at _12868_
    pass     scan chain members: 9959 scan flops, each in one chain, 38 spare flops in none
    check_floorplan: all 13 checks pass
    eco1: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere
    rel13: route_congestion: 0 overflowed edges, 0 over the macros, 0 elsewhere

The leaf table of ``make spare-leaves`` at FF and SS equals run 022's.

Timing views, one corner a session
----------------------------------

Sign-off's closing notes now say that a timing view written with several
corners loaded takes the slow corner's clock-to-output at the fast one.
Each Liberty view here is written in a session of its own with that corner
alone loaded (``CORNERS`` set to the one corner in the Makefile's view
rule), from the functional SDC without ``set_driving_cell``. We read the
first clock-to-output value of ``brick_ready`` in ``views/1.3``: 443.95 ps
in the SS view and 253.34 ps in the FF view, so the fast view holds the
fast delay. No ``tool:`` row stands in ``signoff/pending``, so none was
tried again.

Probe: spare flops kept off the port registers' leaves
------------------------------------------------------

Seven of the 18 leaves that carry spare flops in release 1.3 also clock
port registers, which is why the ray inputs' hold arcs move in the Liberty
views. We tried a plan that keeps the spare flops off every leaf that
clocks a register reached from a data input or reaching an output through
logic alone (430 registers). The probe used a copy of
``scripts/hold_profile.tcl`` and ``scripts/spare_plan.py`` with that rule
added; neither copy is committed, and release 1.3 was not changed.

Only 33 leaves of ``clk`` are ungated and drive flops alone; 15 of them
clock no port register and no least-margin hold endpoint and stand clear of
the drop spot. The matching put the 38 flops on 14 of them, and the
farthest leaf's registers centre 93.2 um from its cluster (run 022's plan:
69.2 um). The
spare stage built the layout in 22 s with no router violation. We timed
release 1.1, release 1.3 and the probe alike, from OpenROAD's extraction of
each final DEF (the views' extraction) with the functional SDC:

.. list-table::
   :header-rows: 1

   * - At FF unless named
     - Release 1.1
     - Release 1.3
     - Probe
   * - worst hold
     - +9.3 ps
     - +6.7 ps (``ray_data[49]``)
     - +8.4 ps (a lane's scan input)
   * - hold from ``ray_data``
     - +9.4 ps
     - +6.7 ps
     - +9.0 ps
   * - hold from ``smp_ready``
     - +9.5 ps
     - +8.8 ps
     - +9.2 ps
   * - worst clock-pin slew at TT
     - 38.6 ps
     - 42.3 ps
     - 56.3 ps, at a spare flop

The probe keeps the ports within 0.4 ps of release 1.1, but its longer
stubs take the clock-pin slew to 56.3 ps at TT, against sign-off's 60 ps,
and its worst hold stays below release 1.1's. We kept release 1.3 as
signed off; its weaknesses stand in the README. The probe's extraction is
OpenROAD's, not sign-off's, and its drop was not run.

CI
--

``.ci/run`` in a fresh clone of 654c9ed with an empty HOME ended with exit
0 in 11.8 minutes (run 023: 9.3), within the 20-minute bound.

Not checked
-----------

- The probe layout was not signed off, and its drop and power were not
  computed.
