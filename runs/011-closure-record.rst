Run 011: how the margins of the signed-off layout are spread
=============================================================

This record reads the layout that run 010 signed off under the outline goal
(the same DEF byte for byte as runs 007 to 009). ``make closure-report``
times it in OpenROAD with the views' SPEF, which equals sign-off's
extraction, one mode and one corner a session (``scripts/closure_report.tcl``).
Every endpoint's worst path is put in one class by where it starts and ends.
Logic depth counts the cells on the data path, launching register included.
The wire share is the part of the data path delay, from the launching clock
pin to the endpoint, that falls on nets.

The report's worst slacks equal sign-off's: setup +26.9 ps at SS, hold
+27.7 / +15.0 / +6.8 ps at SS / TT / FF in the functional mode, and setup
+274.1 ps at SS in shift.

Setup at SS, functional mode
----------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Within 50 ps
     - Worst (ps)
     - Cells
     - Wire share
     - Worst path
   * - reciprocal divider
     - 934
     - 67
     - +26.9
     - 26
     - 0.5% of 893 ps
     - ``u_setup.g_carry[4].held[63]`` to ``u_recip.g_stage[5].g_rem.rem_q[6]``
   * - ray setup products
     - 4,098
     - 14
     - +33.0
     - 25
     - 0.7% of 911 ps
     - ``u_setup.g_carry[3].held[98]`` to ``u_setup.low_product4[20]``
   * - x and y lerps after the bank read
     - 1,622
     - 10
     - +33.8
     - 24
     - 0.6% of 880 ps
     - ``u_group_e.lerp_g5[65]`` to ``u_group_e.value[22]``
   * - lane loop and compaction mux
     - 4,102
     - 19
     - +35.4
     - 24
     - 1.0% of 883 ps
     - ``g_lane[1].u_lane.axis[2]`` to ``g_lane[0].u_lane.exit_step[6]``
   * - z lerp and interpolator
     - 554
     - 4
     - +35.9
     - 21
     - 0.6% of 892 ps
     - ``g_field[6].field[28]`` to ``u_interp.g7_feature[31]``
   * - gather address
     - 397
     - 0
     - +55.8
     - 17
     - 0.8% of 879 ps
     - ``u_march.g0_step[1]`` to ``u_addr.partial_sum_q[10]``
   * - field pipeline, output FIFO, sample sender
     - 1,537
     - 0
     - +97.5
     - 21
     - 1.3% of 804 ps
     - ``u_addr.partial_carry_q[58]`` to ``u_path.field_g2[32]``
   * - ray receiver, queue, brick receiver, control
     - 4,895
     - 0
     - +107.5
     - 16
     - 1.5% of 808 ps
     - ``u_ray_rx.in_data[55]`` to ``u_ray_rx.batch_parity``
   * - occupancy, arbiter, G0, terminator queue
     - 856
     - 0
     - +167.1
     - 15
     - 0.5% of 759 ps
     - ``g_lane[0].u_lane.live`` to ``u_term_queue.count[2]``
   * - sample and ready outputs
     - 67
     - 0
     - +275.2
     - 3
     - 2.2% of 244 ps
     - ``u_ray_rx.ready_q`` to ``ray_ready``
   * - ray and brick inputs
     - 265
     - 0
     - +333.7
     - 3
     - 4.5% of 174 ps
     - ``brick_valid`` to ``u_brick_rx.brick_err[3]``
   * - clk and hclk crossings (max delay)
     - 91
     - 0
     - +355.9
     - 11
     - 3.6% of 626 ps
     - ``u_fabric.word_q[3]`` to ``u_core_regs.ack_rdata[28]``
   * - macro address and write data
     - 496
     - 0
     - +492.6
     - 4
     - 4.7% of 364 ps
     - ``u_bank.addr_q[2]`` to ``u_mem/addr_in[2]`` (bank W0)
   * - AHB and fabric registers
     - 169
     - 0
     - +586.9
     - 8
     - 1.1% of 319 ps
     - ``hwdata[0]`` to ``u_fabric.hrdata[1]``
   * - bank macro read to its read register
     - 256
     - 0
     - +721.0
     - 1
     - 0.1% of 240 ps
     - ``u_mem/rd_out[12]`` to ``u_bank.read_data[12]`` (bank W0)
   * - queue register file read
     - 384
     - 0
     - +724.5
     - 1
     - 0.6% of 241 ps
     - ``u_regfile_lo.u_mem/rdata_out[49]`` to ``g_stage[1].entry_q[49]``
   * - reset inputs (max delay)
     - 2
     - 0
     - +920.5
     - 1
     - 12.8% of 54 ps
     - ``rst_n`` to ``u_rst_core.sync_q[0]``

Five classes share the 114 endpoints within 50 ps, and each of them ends on
a path of 21 to 26 cells in which nets take 1% of the delay or less. The
block is gate-limited: its arithmetic pipelines were cut to about 24 cells
of SS logic, and placement kept them local. The macro reads have 720 ps to
spare because every read is captured in a register beside the macro, and
the lerps start from that register. The port classes have 275 ps or more,
since every port is registered at the boundary.

Hold
----

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints
     - Within 10 ps
     - Worst (ps)
     - Worst path
   * - func
     - SS
     - 20,633
     - 0
     - +27.7
     - ``u_recip.g_stage[0].g_rem.rem_q[6]`` to ``g_stage[1].quotient_q[9]/SI``
   * - func
     - TT
     - 20,633
     - 0
     - +15.0
     - ``u_setup.g_carry[2].held[20]`` to ``g_carry[1].held[33]/SI``
   * - func
     - FF
     - 20,633
     - 69
     - +6.8
     - ``scan_in[4]`` to ``u_tx.u_fifo.write_ptr[1]/SI``
   * - shift
     - SS
     - 20,633
     - 0
     - +27.7
     - as in func
   * - shift
     - TT
     - 20,633
     - 0
     - +15.0
     - as in func
   * - shift
     - FF
     - 20,633
     - 43
     - +7.6
     - ``u_setup.g_carry[6].held[28]`` to ``g_carry[7].held[28]/D``

The worst hold paths are scan links and short register-to-register hops in
the ray setup, each one or two cells, which hold repair padded to the
flow's 10 ps margin on the flow's own parasitics; the extracted wires left
them 2 to 3 ps under it at FF. OpenSTA passes no clock through a clock
gate whose SE is held at 1, so for the shift mode the report holds
``scan_en`` at the 9,959 scan flops and leaves the gates free. Its port
budgets then count from a reference register that was chosen while the
gates were still held, which moves ``scan_in[4]`` to +10.4 ps; sign-off,
which clocks through the gates, gives +6.8 ps on that path in shift as in
func. The count of 43 is therefore the report's, not sign-off's.

Shift mode
----------

The worst shift path is the core reset through its scan bypass, held to the
functional 1 ns maximum delay. Sign-off's report at SS::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_ray_rx.batch_framing$_SDFF_PP0_
         4    7.2226    0.0606    0.0469    0.0500 ^ input453/Y (BUFx2_ASAP7_75t_R)
         1    6.3216    0.0407    0.0469    0.0969 ^ u_rst_core.u_bypass/Y (AO22x2_ASAP7_75t_SL)
        ...
                                            0.7004   data arrival time
                                  1.0000    1.0000   max_delay
                                           0.2741   slack (MET)

It passes 10 cells, 6 of them the buffers and inverters that repair built
for the reset's fanout. The shift clocks themselves have over 6 ns to
spare.

Clock tree
----------

Arrivals are taken midway between early and late, over the rising-edge
registers of each clock; the macros are left out and listed below. Skew is
the capture arrival less the launch arrival over the worst setup path to
each register of one clock.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion (ps)
     - ``clk`` spread (ps)
     - Skew on paths (ps)
     - ``hclk`` mean insertion (ps)
     - Worst clock-pin slew (ps)
   * - SS
     - 276.9
     - 267.0 to 287.7
     - -14.6 to +15.2
     - 49.9
     - 38.3
   * - TT
     - 207.7
     - 198.6 to 217.1
     - -13.6 to +14.2
     - 36.1
     - 29.8
   * - FF
     - 168.0
     - 159.5 to 176.6
     - -13.5 to +13.8
     - 28.2
     - 26.1

The worst clock pin is ``u_group_e.g_bank[1].u_bank.write_data_q[23]`` at
every corner, the pin that sign-off's clock check also names at TT (29.763
ps against its limit of 60 ps). Sign-off's own skew figure is 20.6 ps.

The macros' clocks were moved up the register tree so that their inputs
meet hold without buffers (run 003). Their offsets against the mean
register arrival at SS, with the clock-pin slew:

.. list-table::
   :header-rows: 1

   * - Macro
     - Offset (ps)
     - Slew (ps)
   * - bank W0, W3
     - -39.3, -41.8
     - 30.4, 28.7
   * - bank W1, W2
     - -74.2, -72.1
     - 28.8, 29.7
   * - bank E0 to E3
     - -45.2 to -47.6
     - 28.8 to 32.1
   * - queue register file, high
     - -69.4 (``rclk``), -69.5 (``wclk``)
     - 52.5
   * - queue register file, low
     - -30.8, -31.5
     - 50.0

At TT and FF the offsets scale with the tree (-21.5 to -53.6 ps at TT,
-16.3 to -42.1 ps at FF). The register files' clock pins see the slowest
edges of the block, 52.5 ps at SS. The SDC sets no clock slew limit, and
sign-off's clock check, which counts the registers, passed.

Global route and static drop
----------------------------

The global router ended with four overflows, one track on each of four
gcell edges, and reported that every one of them still had free tracks
beyond its adjusted capacity (its log lines are quoted in
``tools/README.rst``). Its congestion report gives each edge::

    violation type: Horizontal congestion
        srcs: net:_010780_ net:net2594 net:net3251
        comment: capacity:2 usage:3 congestion:1
        bbox = (71.8200, 68.9700) - (72.3900, 69.5400) on Layer -

All four lie in the gcell row at y = 69.0 um, two over bank W3 (x = 71.8
and 77.5 um) and two over bank E0 (x = 158.5 and 163.6 um), the two banks
that face the centre. The macros block M1 to M4, so over them only M6 runs
east-west for signals, beside the M6 straps of the grid. The global
router's capacity is the adjusted one, and every edge still had free
tracks; the detailed router used them and ended with
no violation (``route`` stage, 0 violations, and sign-off's routing check).

Sign-off's static drop (run 010)::

    drop/VDD  2.1451 % (at most 3), 15 mV at _048981_ (240.543, 71.55)
    drop/VSS  1.8703 % (at most 3), 13.1 mV at u_ray_queue.u_regfile_hi.u_mem (234.142, 56.928)

The worst VDD spot lies at the north edge in the channel between the two
queue register files, and the worst VSS spot on the high register file. The
drop has 0.85 points of margin to the 3% limit.

Port transitions
----------------

The report also gives the worst transition at the ports with the SDC's
drivers and loads (added after the release commit, and run on the same
layout)::

    CLOSURE mode func corner SS
    port transition, input: worst 17.6 ps at smp_ready
    port transition, output: worst 136.0 ps at ray_ready
    CLOSURE mode func corner FF
    port transition, input: worst 9.5 ps at smp_ready
    port transition, output: worst 110.0 ps at ray_ready

``ray_ready`` is the slowest output because its driver sits 14 fF of wire
from the pin.

With the period cut by 10%
--------------------------

At 900 ps the classes within 130 ps of zero would fail. What we would try
first on each, without a run:

- Reciprocal divider: add a pipeline register inside its deepest stage.
  Ray setup runs once a ray, away from the sample path, so a cycle of
  latency there costs no throughput.
- Ray setup products: the same, a register inside the product reduction.
- x and y lerps: retime the ``lerp_g5`` register into the multiplier, or
  give the multiply a carry-save output and finish the add in the next
  stage.
- Lane loop and compaction mux: the loop carries a lane's state through the
  compaction in one cycle and has no spare cycle to give, so the cut goes
  into cell choice: SLVT on the compare and mux cells of the loop (5.5%
  SLVT today, 32% allowed).
- z lerp and interpolator: as for the x and y lerps, with a carry-save
  hand-off.
- Gather address and the field pipeline: SLVT on the adder tails is
  enough; they have 56 and 98 ps today.
- Ports and crossings: nothing; every port has 275 ps or more.
- Hold does not move with the period. The ECO round of run 013 lifted the
  42 endpoints that the flow saw under its 10 ps margin with 47 buffers.

What was not checked
--------------------

- The report's shift-mode hold counts rest on its own workaround for the
  clock gates, as said above.
- The wire share counts net delay only; the extra cell delay that a long
  net's load causes is in the cell's share.
- Power and drop were not rerun; the figures are run 010's.
