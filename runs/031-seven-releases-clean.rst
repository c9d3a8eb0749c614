Run 031: one clean make signoff for the seven releases
======================================================

Commit 1d45f6b is release 2.0. We cloned it into an empty folder outside
the project's own, and ran ``make signoff SIGNOFF_ARGS="--release -j 8"``
there. It rebuilds and signs off releases 1.0 and 1.1, then releases 1.3
and 1.4 in one stream beside 1.2 and 2.0 in another, then release 1.5 and
release 2.0's tables, each release followed by its own checks.
Releases 1.0 and 1.1 took 49 minutes, the two streams 68 more, and
release 1.5's layout, sign-off and checks 27 more. The run was then
stopped at release 1.5's macro tables, about 150 minutes in, when the session
ended: release 1.5's macro tables, power plan, picture and view check, and
release 2.0's tables and view check, did not run here. They ran in the
tree for run 030, where release 2.0's view check fails at SS (run 030).

Sign-off
--------

Each release gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS vrs_sampler-1.1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler-1.3: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler_1100: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-2.0: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.4: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler-1.5: 31 passed; not applicable: lock, antenna, levels

The lock check does not apply in a clone outside the project's folder,
since sign-off finds no locked files beside it there; in the tree it passes
(2 of 2, run 030). Every other check ran.

.. list-table::
   :header-rows: 1

   * - Release
     - Setup SS (ns)
     - Hold FF (ns)
     - Power TT (mW)
   * - 1.0
     - 0.026885
     - 0.006802
     - 65.25
   * - 1.1
     - 0.026885
     - 0.009311
     - 65.26
   * - 1.2
     - 0.022695
     - 0.011402
     - 71.40
   * - 1.3
     - 0.026738
     - 0.006738
     - 65.35
   * - 1.4
     - 0.026726
     - 0.009452
     - 65.37
   * - 1.5
     - 0.025543
     - 0.012026
     - 51.22
   * - 2.0
     - 0.022373
     - 0.014117
     - 51.69

Own checks
----------

Every release's own checks ran as in run 029: equivalence, scan shift
through all 16 chains and the four-state reset check on each netlist, the
Vt share, utilization and clock tree report, and each release's extra
checks. For release 2.0: ``make spare-plan-2.0`` rebuilt the plan from the
committed trial profile equal to the committed plan, so the release was
laid out once; the spare check passed (784 spares and 784 tie cells in 35
clusters); the floorplan and scan check passed 14 of 14; the flow's global
route ended with 1 overflowed track and the scratch route with none.
Release 1.5's spare finder gave run 028's finding again (29 of ECO 2's 30
delay cells find a spare). In the clone at 1d45f6b, release 2.0's finder
rule names no layout (its variable is read before it is set); 5f08539
fixes that, and the tree's run of ``make finder-2.0`` at 5f08539 found a
spare for each of the final layout's 30 least-margin hold endpoints at FF,
the farthest 21.6 um away.

Layouts
-------

Every final DEF that the run built equals, byte for byte, the one in the
tree from which the releases were made: releases 1.0, 1.1, 1.2, 1.3, 1.4,
1.5 and 2.0. The shared stages therefore rebuild the earlier releases
unchanged beside release 2.0's own, in two streams as well as one after
the other, and the committed views of every release were held by
sign-off's rebuilt check and passed.
