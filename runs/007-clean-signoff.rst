Run 007: the frozen design from a clean checkout to SIGNOFF PASS
================================================================

We cloned the repository at commit 9561884 into an empty folder and ran
``make signoff SIGNOFF_ARGS="--record -j 8"``: synthesis with seven lanes,
the frozen outline, the flow to GDS, the hand-off views, the layout checks,
equivalence of the final netlist with the RTL, the scan shift simulation,
the four-state reset test and the whole ``signoff run``.

The first attempt stopped at the reset test, which expected the eight-lane
identifier::

    ERROR: .../tests/reset/vrs_reset_x_tb.sv:129: reset_x: read of ID gives hrdata 56525307, hreadyout 1, hresp 0, expected 56525308 with OKAY

The test now reads the lane count from the identifier (commit a9af0de), and
the same checkout, updated to that commit, went on from the views (13
minutes). Our own checks::

    checks: all passed, see .../signoff-checks/func.rpt      (also shift, flow)
    scan_shift: all 16 chains shift, log in build/flow/scan-shift/scan_shift.log
    reset_check: release both: 12 passed, 0 failed           (rst_n alone 8, hresetn alone 12)

The equivalence check proved the final netlist equal to the RTL, with
``scan_en`` held at 0 (exit 0; its verdict line is quoted in
``tools/README.rst``).

Sign-off's verdict, with its notes left out::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 512 s
    PASS  drc          3 of 3 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 726 s
            note: survivor 26 (all): rtl/vrs_sync2.sv:17: bit 0 of a constant inverted in 'sync_q[1]', in the logic of u_core_regs.u_req_sync.q
            note: survivor 29 (all): rtl/vrs_lane.sv:279: u_march.g_lane[2].u_lane.in_cell_update stuck at 1 in 'shift ? above_in_cell : in_cell_update', ...
    PASS  rtl          7 of 7 items passed, 746 s
            note: not a full proof: 449 of 30701 compare points rest on 20000 random cycles ...
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrs_sampler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that has no locked files beside it.
Run 008 repeats the whole sign-off on the same layout from the project's
own checkout, where the lock is compared and the record is checked.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +26.9 ps
   * - hold slack, FF
     - +6.8 ps
   * - clock latency / skew / clock-pin slew
     - 277 ps / 20.6 ps / 29.8 ps
   * - port registers' offset from the mean arrival
     - 7.8 ps
   * - placed cells / synthesized cells
     - 48,955 / 45,098
   * - standard-cell area / utilization
     - 7,731 um2 / 54.1%
   * - die
     - 292.700 x 76.175 um
   * - power (workload, TT) / of which macros
     - 65.2 mW / 53.6 mW
   * - static drop, worst rail
     - 2.15% (15.0 mV)
   * - DRC markers beyond the stock classes / router violations
     - 0 / 0
   * - lines / branches covered
     - 99.6% / 97.6%
   * - mutants caught, all / control
     - 93.3% / 100%
   * - samples per busy cycle / lane occupancy
     - 1.000 / 0.9326

The SRAM macros have a typical timing and power view only, so every figure
that rests on them (read and write paths, power, drop) is an estimate with a
10% derate on the macros.
