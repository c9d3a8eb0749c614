Run 028: release 1.5, gated macro clocks
========================================

Release 1.4 took 65.37 mW at TT on the workload, 53.6 mW of it in the ten
macros, whose views charge every clock-pin edge whether the macro is
enabled or not. Release 1.5 lays out release 1.4's function again with a
clock gate on each of the twelve macro clock pins, inside release 1.4's
abstract, and must take at most 54.0 mW. Three layouts were made; the
third is the release. Sign-off and the own checks ran in the tree at
ebcf463, the release's commit.

The plan
--------

The plan (``doc/power_plan.rst``, committed in fff42a3) was measured with
``scripts/power_plan.py`` on release 1.4's sign-off folder. It was written
while the first layout of this run was built and committed before that
layout's power was read. It estimated 13.63 mW saved by the macro gates
(51.74 mW), at most 0.20 mW by gating the ungated registers and under
0.06 mW by any Vt change at TT, and took only the macro gates.

The change
----------

The third patch (``eco/eco3/rtl.patch``) gives each macro clock pin a
``vrs_macro_clock_gate``, an ``ICGx5_ASAP7_75t_L`` whose enable is the
register that the macro samples on the same edge: ``access_q`` for a bank,
``read_en_q`` and ``write_en_q`` for a register file's ``rclk`` and
``wclk``. Scan shift opens every gate. Each wrapper asserts that its macro
clock is high at the falling edge after every rising edge on which the
macro sampled its enable high, and two faults in the sign-off
configuration delay a bank's and a register file's gate enable by a cycle:
both fail the workload at the assertion (sign-off faults, 2 of 2), first
in every run, from the fault runs' workload logs::

    [71000] %Error: vrs_ram_bank.sv:117: Assertion failed in vrs_tb.dut.u_path.u_group_w.g_bank[0].u_bank.mem_clock_open: 'assert' failed.
    [68000] %Error: vrs_regfile.sv:93: Assertion failed in vrs_tb.dut.u_ray_queue.u_regfile_lo.read_clock_open: 'assert' failed.

The bench is release 1.4's, unchanged: 16 of 16 runs pass, 17,411 cycles.

Release 1.5's clock-tree stages (``flow/cts_pre_1_5.tcl``,
``flow/cts_post_1_5.tcl``) do what the shared stages do and three things
more:

- each gate moves beside its macro's clock pin, 2.5 um out in the pin
  channel, and its clock pin is held off the tree for the build (2.6 to
  4.4 um from the pin after legalizing);
- the 807 spares of release 1.3's plan and their tie cells go in before
  the tree, with the 38 spare flops on the ``clk`` port net, so that the
  tree builder takes them as sinks and hold repair runs with them. The
  plan was sized to release 1.1's 49,003 cells; release 1.5 has 49,050
  beside the spares (1.65%), so the counts stay;
- after the tree, each macro's gates take the net that feeds the nearest
  leaf buffer, where the shared stage put a macro clock buffer, and climb
  at most two levels for hold at the macro pins, only on nets that come
  from the port ungated.

The layouts
-----------

The first kept the shared 10 ps margin raised to 15 ps in the flow, as the
1.1 GHz grade did. It met setup (+34.3 ps) and power (51.24 mW) but left
+5.7 ps of hold at FF on port inputs and scan inputs::

    Startpoint: brick_data[104] (input port clocked by clk)
    Endpoint: u_brick_rx.in_data[104]$_DFF_P_
                                            0.0057   slack (MET)

The port budgets count from the register nearest the mean clock arrival.
The flow chose that register when it read the constraints after the tree,
on the placement estimate (``u_march.u_setup.low_product4[23]``); sign-off
chooses it on the routed extraction (``u_march.g_lane[0].u_lane.tmax[7]``,
15 ps earlier at FF than the brick input registers). The flow's last
report showed +9.65 ps on register paths and did not see the port paths.
The margin had added 2,557 hold buffers without reaching them.

A hold round on the routed layout (``flow/eco_1_5.tcl``) reads the views'
extraction, which the closure report showed to give sign-off's hold to
0.1 ps on these paths, and then the constraints again, so that the budgets
count from the register that sign-off takes. At 15 ps it added 538
buffers and sign-off read +14.5 ps. Its spare check failed on two counts:
the spare flops named release 1.1's leaf nets from the plan, and one leaf
that the tree builder made held 4 spare flops and no register.

The second layout took a plan whose spare flops name the clock port
(``flow/spare_plan_1_5.tsv``, made from release 1.3's plan by
``make spare-plan-1.5``) and moved the 4 spare flops to leaves of
registers, 35 to 48 um away, removing the empty leaf. It passed sign-off
(+14.6 ps of hold, 51.28 mW) and the spare check, but carried 3,100 hold
buffers (1.4: 964), 1,673 of them in the macro channels, and the flow's
global route ended with 109 overflowed tracks, 101 of them on M6 over the
macros (release 1.0's flow: 4).

The third keeps the part's 10 ps in the flow's stages and raises every end
to 12 ps in the hold round (``ECO_HOLD_SLACK_MARGIN``). It has 1,530 hold
buffers (1,045 after the tree, 83 after global route, 402 in the round) and
signs off at +12.0 ps. The flow's global route still ends with 108
overflowed tracks (M6: 86), so the hold buffers were not the cause of that.

Results
-------

Sign-off of the third layout with ``--record`` in the tree, SS power and
drop with ``-D power_corner=SS --only power,ir``::

    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17411 synth_cells=45140 die_area_um2=22296 core_area_um2=20729 cell_area_um2=7870.9 wire_length_um=3.2636e+05 power_mw=51.215 period_ns=1 setup_slack_ns=0.025543 hold_slack_ns=0.012026 ...
    SIGNOFF PASS vrs_sampler-1.5: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup at SS, func / shift (ps)
     - +26.7 / +270.3
     - +25.5 / +251.2
   * - setup at TT, func / shift
     - +226.0 / +490.7
     - +303.4 / +482.4
   * - setup at FF, func / shift
     - +319.8 / +614.4
     - +412.9 / +606.7
   * - hold at SS, TT, FF (both modes)
     - +27.7, +16.0, +9.45
     - +30.8, +19.2, +12.0
   * - placed cells, cell area
     - 50,617, 7,864.9 um2
     - 50,815, 7,870.9 um2
   * - hold buffers
     - 964
     - 1,530
   * - power at TT (mW): total, macros, internal, switching, leakage
     - 65.37, 53.61, 39.30, 4.72, 1.351
     - 51.22, 40.02, 25.40, 4.46, 1.350
   * - power at TT (mW): clock, sequential, combinational
     - 2.869, 4.874, 4.017
     - 2.438, 4.887, 3.870
   * - power at SS (mW): total, macros, internal, switching, leakage
     - 63.60, 53.61, 38.12, 3.66, 1.815
     - 49.54, 40.02, 24.27, 3.47, 1.807
   * - power at SS (mW): clock, sequential, combinational
     - 2.328, 4.211, 3.459
     - 1.975, 4.219, 3.330
   * - static drop, TT / SS
     - 2.146% / 2.478%
     - 1.199% / 1.470%
   * - clock tree at SS: insertion, arrivals, spread (ps)
     - 297.7, 215.3 to 313.2, 97.9
     - 293.1, 198.5 to 326.7, 128.3
   * - clock tree at FF: insertion, arrivals, spread (ps)
     - 180.0, 133.6 to 193.6, 60.0
     - 177.7, 120.3 to 206.6, 86.3
   * - sign-off clock skew, port skew, clock slew
     - 25.8 ps, 10.4 ps, 42.3 ps
     - 45.7 ps, 21.0 ps, 29.9 ps
   * - global-route overflow from scratch (0% adjustment)
     - 0
     - 0
   * - wire length, vias
     - 336,125 um, 501,661
     - 326,356 um, 501,317
   * - DRC, router violations
     - 0, 0
     - 0, 0

The clock-tree rows come from ``scripts/report_clock_tree.py`` on each
release's sign-off extraction; the spread is over every ``clk`` register,
gated ones included, and every port register is within 30 ps of its clock's
mean arrival in both.

Measured savings
~~~~~~~~~~~~~~~~

``make power-plan`` on both sign-off folders:

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured
   * - bank clock pins, 8 (duty 0.779)
     - 0.595 mW each, 4.76 in all
     - 2.690 to 2.095 mW each, 4.76 in all
   * - register file clock pins, 4 (duty 0.176)
     - 2.217 mW each, 8.87 in all
     - 2.691 to 0.475 mW each, 8.86 in all
   * - clock tree (the ten macro clock buffers replaced by the gates)
     - not estimated
     - 2.869 to 2.438 mW
   * - the twelve gates
     - a few microwatts each
     - 3 to 12 uW each
   * - total
     - 13.63 mW, to 51.74 mW
     - 14.15 mW, to 51.22 mW

The rest of the difference (0.15 mW of combinational power and 0.25 mW of
switching) is the new layout's.

Macro clocks and pins
~~~~~~~~~~~~~~~~~~~~~

``make macros-1.5`` times the macro clock pins and every macro input pin of
both releases on their sign-off extractions:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst macro clock slew, 1.4 / 1.5
     - Worst macro pin hold, 1.4 / 1.5
     - Worst macro pin setup, 1.4 / 1.5
   * - SS
     - 52.5 / 54.8 ps
     - +86.0 / +79.0 ps
     - +483.6 / +473.3 ps
   * - TT
     - 38.2 / 37.3 ps
     - +39.0 / +36.7 ps
     - +627.5 / +621.8 ps
   * - FF
     - 31.1 / 28.2 ps
     - +11.8 / +12.1 ps
     - +709.7 / +702.8 ps

Each macro at SS and FF (arrival, offset against the ``clk`` registers'
mean and slew at each clock pin; worst setup and hold over each macro's
input pins)::

    Macro clock pins at SS: arrival, offset against the clk registers and slew, ps
      pin                                                 1.4 arrival  offset   slew    1.5 arrival  offset   slew
      u_path.u_group_e.g_bank[0].u_bank.u_mem/clk               229.8   -47.5   30.8          247.9   -24.4   53.0
      u_path.u_group_e.g_bank[1].u_bank.u_mem/clk               229.8   -47.4   28.8          186.7   -85.6   52.3
      u_path.u_group_e.g_bank[2].u_bank.u_mem/clk               231.7   -45.5   28.9          249.8   -22.4   54.4
      u_path.u_group_e.g_bank[3].u_bank.u_mem/clk               229.4   -47.9   32.1          249.7   -22.5   53.4
      u_path.u_group_w.g_bank[0].u_bank.u_mem/clk               237.7   -39.5   30.4          244.1   -28.2   52.7
      u_path.u_group_w.g_bank[1].u_bank.u_mem/clk               202.8   -74.4   28.8          194.1   -78.1   53.9
      u_path.u_group_w.g_bank[2].u_bank.u_mem/clk               204.8   -72.4   29.7          240.8   -31.4   52.7
      u_path.u_group_w.g_bank[3].u_bank.u_mem/clk               235.3   -41.9   28.7          241.7   -30.6   54.8
      u_ray_queue.u_regfile_hi.u_mem/rclk                       207.6   -69.6   52.5          247.7   -24.6   53.5
      u_ray_queue.u_regfile_hi.u_mem/wclk                       207.5   -69.7   52.4          247.7   -24.5   53.6
      u_ray_queue.u_regfile_lo.u_mem/rclk                       246.1   -31.1   50.0          197.9   -74.4   53.5
      u_ray_queue.u_regfile_lo.u_mem/wclk                       245.5   -31.7   49.7          197.9   -74.4   53.6
    Macro input pins at SS: worst setup and hold, ps
      macro                                               1.4 setup    hold    1.5 setup    hold
      u_path.u_group_e.g_bank[0].u_bank.u_mem                 622.7    99.8        543.9    84.8
      u_path.u_group_e.g_bank[1].u_bank.u_mem                 601.6   106.6        552.5   125.1
      u_path.u_group_e.g_bank[2].u_bank.u_mem                 594.6   104.7        618.9    88.1
      u_path.u_group_e.g_bank[3].u_bank.u_mem                 621.6   101.6        579.0    97.1
      u_path.u_group_w.g_bank[0].u_bank.u_mem                 483.6    90.3        606.0    80.0
      u_path.u_group_w.g_bank[1].u_bank.u_mem                 549.0   121.2        473.3   119.6
      u_path.u_group_w.g_bank[2].u_bank.u_mem                 585.6   110.7        575.4    81.3
      u_path.u_group_w.g_bank[3].u_bank.u_mem                 651.4    92.1        601.4    81.9
      u_ray_queue.u_regfile_hi.u_mem                          613.8   111.3        639.0    79.0
      u_ray_queue.u_regfile_lo.u_mem                          655.6    86.0        626.9    98.9

    Macro clock pins at FF: arrival, offset against the clk registers and slew, ps
      pin                                                 1.4 arrival  offset   slew    1.5 arrival  offset   slew
      u_path.u_group_e.g_bank[0].u_bank.u_mem/clk               140.5   -27.7   18.7          150.9   -14.7   26.3
      u_path.u_group_e.g_bank[1].u_bank.u_mem/clk               140.7   -27.5   16.7          113.2   -52.4   26.0
      u_path.u_group_e.g_bank[2].u_bank.u_mem/clk               142.5   -25.7   16.9          152.6   -13.0   27.7
      u_path.u_group_e.g_bank[3].u_bank.u_mem/clk               141.0   -27.2   20.1          157.8    -7.8   27.1
      u_path.u_group_w.g_bank[0].u_bank.u_mem/clk               146.3   -21.9   18.5          148.8   -16.8   26.3
      u_path.u_group_w.g_bank[1].u_bank.u_mem/clk               125.9   -42.3   16.8          118.7   -47.0   27.5
      u_path.u_group_w.g_bank[2].u_bank.u_mem/clk               127.9   -40.3   17.8          145.4   -20.2   26.3
      u_path.u_group_w.g_bank[3].u_bank.u_mem/clk               143.6   -24.6   16.7          145.8   -19.8   28.2
      u_ray_queue.u_regfile_hi.u_mem/rclk                       128.4   -39.8   31.1          155.8    -9.9   27.1
      u_ray_queue.u_regfile_hi.u_mem/wclk                       128.4   -39.9   31.0          155.8    -9.8   27.2
      u_ray_queue.u_regfile_lo.u_mem/rclk                       151.7   -16.5   28.6          125.4   -40.2   27.2
      u_ray_queue.u_regfile_lo.u_mem/wclk                       151.2   -17.1   28.0          125.4   -40.2   27.2
    Macro input pins at FF: worst setup and hold, ps
      macro                                               1.4 setup    hold    1.5 setup    hold
      u_path.u_group_e.g_bank[0].u_bank.u_mem                 776.4    22.0        742.9    12.6
      u_path.u_group_e.g_bank[1].u_bank.u_mem                 767.7    24.2        737.0    37.9
      u_path.u_group_e.g_bank[2].u_bank.u_mem                 762.4    24.1        774.3    14.2
      u_path.u_group_e.g_bank[3].u_bank.u_mem                 774.0    21.5        759.5    13.1
      u_path.u_group_w.g_bank[0].u_bank.u_mem                 709.7    16.2        763.6    12.1
      u_path.u_group_w.g_bank[1].u_bank.u_mem                 736.2    30.6        702.8    37.2
      u_path.u_group_w.g_bank[2].u_bank.u_mem                 752.7    25.7        748.0    12.1
      u_path.u_group_w.g_bank[3].u_bank.u_mem                 787.4    16.4        765.9    12.4
      u_ray_queue.u_regfile_hi.u_mem                          771.0    29.6        785.6    12.4
      u_ray_queue.u_regfile_lo.u_mem                          793.5    11.8        779.9    19.2

Every slew is far inside the 227 ps of the macro views' tables. The macro
clocks arrive 7.8 to 52.4 ps before the ``clk`` registers' mean at FF
(1.4: 16.5 to 42.3 ps), with the gates 1 or 2 levels up the tree. The
tables first written for this record were the second layout's: the
table rules named no layout or extraction, so they were not timed again
for the third. The rules now depend on both, and these are the third
layout's, equal to run 029's.

Own checks
~~~~~~~~~~

Layout checks, equivalence (exit 0), scan shift (16 of 16 chains), the
four-state reset check (3 runs), SLVT share 5.1%, utilization 54.8%, the
clock tree report, the spare check (807 spares and 807 tie cells in 38
clusters), the floorplan and scan check (13 of 13) and the scratch global
route (0 overflowed edges) pass. The LEF abstract equals release 1.4's
byte for byte.

The spare finder (``make finder-wire-delay``) measured 93.1 ps a delay cell
and 1.615 ps per um of detour at SS on release 1.4's 30 delay cells
(release 1.3 against release 1.4). Weighed by that and a 60 ps reserve,
ECO 2's 30 delay cells on release 1.5's list (``make finder-1.5``) find
spares for 29, the worst leaving +83.7 ps; the 30th finds none within the
reserve, since the 95 DLY spares stand where release 1.1's hold profile put
them.

View read-back
~~~~~~~~~~~~~~

``make rel15-release-1.5-view-check`` places release 1.5 from its LEF in
the context of ``tests/context/`` and times it from each Liberty view
against the block's own timing of the final layout. It passes at SS and FF
within the 8 ps tolerance on every input group; outputs may read
pessimistic in the context, as for release 1.0 (run 012). From the SS
table::

    setup  link inputs     262    262        324.9          326.7         2.8  brick_data[31] (+2.8)
    hold   link inputs     262    262         42.4           43.5         1.5  ray_data[50] (+1.5)
    hold   AHB inputs       59     22         42.8           50.4         7.7  hwdata[5] (+7.7)
    PASS

What failed or was not checked
------------------------------

- The flow's own global route of release 1.5 ends with 108 overflowed
  tracks at its 25% layer adjustment (release 1.0: 4), on M6 over the
  two inner banks of each group (``w_bank[3]``, ``e_bank[0]``) and the
  register files. Routed from scratch at that adjustment, release 1.5 has
  45 overflowed edges where release 1.4 has 2; at 0%, the adjustment with
  which releases 1.3 and 1.4 were checked, both have none. Detailed routing
  ends with no violation. The cause was not found. The hold buffers are
  ruled out, and so are the spares: a probe of the same flow with no
  spares (``make rel15-route REL15_BUILD=build/rel15-probe`` with a plan
  of no rows) ended its global route with 102 overflowed tracks, 93 on M6.
  Release 1.4's patched RTL in the 1.0 GHz part's flow
  (``make route BUILD=build/probe14`` with ECO 2's RTL files) ends with 15,
  and the 1.1 GHz grade's flow with 42. What remains between 15 and 102 is
  the gates and release 1.5's clock-tree stage, which were not tested
  apart.
- The first sign-off's ``--record`` rows were from the second layout and
  were replaced by the third's.
- The finder's new assignment of release 1.4's case is an estimate; no
  layout was made from it.
