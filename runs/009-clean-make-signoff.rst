Run 009: make signoff from a clean checkout, and the bench after review C1
==========================================================================

Run 007 came from a checkout in which the sign-off target did not yet run
the Vt share, utilization and clock tree reports. We cloned commit 6090d35
into an empty folder and ran ``make signoff SIGNOFF_ARGS="-j 8"``. It
built the same layout as run 007 (the flow gives the same DEF byte for
byte) and ended with exit 0 after 15 minutes::

    scan_shift: all 16 chains shift, log in build/flow/scan-shift/scan_shift.log
    reset_check: release both: 12 passed, 0 failed
    report_vt_share: SLVT cells are 5.5% of 48955, within 32.0%
    report_utilization: core 54.1% of 20729 um2
    SIGNOFF PASS vrs_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    report_clock_tree: every port register within 30.0 ps of its clock's mean arrival

The record check passed against ``runs/signoff.csv`` from run 007.

Our clock tree report, at SS on the signed-off parasitics, gives a spread of
all ``clk`` register arrivals of 215 to 309 ps (93.8 ps). That spread
includes the branches below the clock gates, which sign-off's skew (20.6 ps)
counts only where two registers share a path. The port registers lie within
6.3 ps of the mean arrival at SS, and within 8.3 ps at every corner.

After the review of the changes (design review C1), the backpressure run
gained 216 exact holds of 3 to 8 cycles on a busy gather (commit 5df944b).
Bench, coverage and mutants passed again on the RTL. Gate simulation passed
again on the synthesized and final netlists of run 007, which have not
changed::

    PASS  bench        15 of 15 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 127 s
    PASS  gatesim      22 of 22 items passed, 185 s

Not rerun after that commit: the other sign-off checks, which read no
testbench file.
