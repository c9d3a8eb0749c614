Run 035: one clean make signoff for the three current parts
===========================================================

Releases 1.6 and 2.1 are commit c3ed638 (run 034). The tree at ce608d7,
which only names that commit in the README, was cloned into an empty folder
outside the project's own, the specification's locked files were copied
in, and ``make signoff SIGNOFF_ARGS="--release -j 8"`` ran there. It ended
with every step done and exit status 0 after 111 minutes: the shared
tables, then release 1.6, release 2.1 and the 1.1 GHz grade (release 1.2)
in three streams, each with its own checks. Release 2.1's stream laid
release 1.0 out to the router and ran ECO 1's plan for its spare sizing,
and both new releases' streams laid out their predecessors' placements for
the frozen checks. CI ran beside it from another fresh clone of ce608d7
with an empty HOME (``.ci/run``) and passed in 27.4 minutes.

Sign-off
--------

Each part gave SIGNOFF PASS with the release bars, its recorded figures
compared::

    SIGNOFF PASS vrs_sampler_1100: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS vrs_sampler-1.6: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS vrs_sampler-2.1: 31 passed; not applicable: lock, antenna, levels

The lock check does not apply in a clone outside the project's folder; in
the tree it passes (run 034). Every other check ran.

Rebuilt files
-------------

- Release 2.1's final DEF is byte-equal to the one signed off in the tree
  in run 034.
- The LEF, both Liberty views and the spare list that each release's
  stream wrote equal ``views/1.6/`` and ``views/2.1/``, and the grade's
  LEF and Liberty views equal ``views/1.2/``.
- The unit pictures equal ``doc/layout_1_6_units.png`` and
  ``doc/layout_2_1_units.png``.
- The clone had no changed file afterwards.

Own checks
----------

All passed, on each part: scan shift through all 16 chains (48 of 48),
the four-state reset check (3 runs each), Vt share (SLVT 7.1%, 6.2% and
5.5% for releases 1.2, 1.6 and 2.1), utilization, the port registers'
clock arrivals, the spare checks (807 spares in 38 clusters on release
1.6, 813 in 37 on release 2.1), the floorplan and scan checks (13 of 13,
14 of 14), global route from scratch with no overflowed edge, the macro
tables (worst macro hold at FF +11.4 ps on release 1.6, +15.4 ps on
release 2.1) and the view read-back at SS and FF of both. The spare finder
places 30 of 30 on release 2.1 and 28 of 30 on release 1.6, where
delay28 and delay29 find no delay cell that leaves the 60 ps setup reserve,
as in run 034.

Not run here: releases 1.0 to 1.5 and 2.0, which ``make signoff`` no
longer builds (run 033 at 7f9374b, whose build files equal faf18f8's).
