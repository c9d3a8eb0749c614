Run 017: the release 1.1 layout timed at 0.909 ns
================================================

Before laying out the 1.1 GHz grade, we timed the routed layout of release
1.1 (run 015) against the grade's functional constraints
(``constraints/g1100/func.sdc``), with the extraction of its views, at SS
and FF. The closure report (``scripts/closure_report.tcl``) ran in
OpenROAD on ``build/eco1/results/6_final.def`` and
``build/eco1/views/vrs_sampler.spef``; it now also counts the Vt flavour of
each cell on a class's worst path. Tree: 2175464 with the grade's SDCs,
which d3ae37e commits unchanged.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Within 50 ps
     - Worst (ps)
     - Cells (SLVT/LVT/RVT)
     - Wire share
   * - reciprocal divider
     - 934
     - 186
     - -64.1
     - 26 (8/17/1)
     - 0.5% of 893 ps
   * - ray setup products
     - 4,098
     - 182
     - -58.0
     - 25 (5/18/2)
     - 0.7% of 911 ps
   * - x and y lerps
     - 1,622
     - 159
     - -57.2
     - 24 (7/14/3)
     - 0.6% of 880 ps
   * - lane loop and compaction
     - 4,102
     - 157
     - -55.6
     - 24 (7/12/5)
     - 1.0% of 883 ps
   * - z lerp and interpolator
     - 554
     - 20
     - -55.1
     - 21 (4/11/6)
     - 0.6% of 892 ps
   * - gather address
     - 397
     - 61
     - -35.2
     - 17 (3/2/12)
     - 0.8% of 879 ps
   * - field pipeline, output FIFO, sample sender
     - 1,537
     - 8
     - +6.6
     - 21 (15/5/1)
     - 1.3% of 804 ps
   * - ray receiver, queue, brick receiver, control
     - 4,895
     - 3
     - +16.5
     - 16 (2/4/10)
     - 1.5% of 808 ps
   * - occupancy, arbiter, G0, terminator queue
     - 856
     - 0
     - +76.1
     - 15 (0/9/6)
     - 0.5% of 759 ps

The worst path of each failing class, from the report::

    setup recip   -64.1 ps  26 cells  u_march.u_setup.g_carry[4].held[63]$_DFF_P_/QN -> u_march.u_setup.u_recip.g_stage[5].g_rem.rem_q[6]$_DFF_P_/D
    setup lane    -55.6 ps  24 cells  u_march.g_lane[1].u_lane.axis[2]$_DFFE_PP_/QN -> u_march.g_lane[0].u_lane.exit_step[6]$_DFFE_PP_/D
    setup setup   -58.0 ps  25 cells  u_march.u_setup.g_carry[3].held[98]$_DFF_P_/QN -> u_march.u_setup.low_product4[20]$_DFF_P_/D
    setup lerps   -57.2 ps  24 cells  u_path.u_group_e.lerp_g5[65]$_DFF_P_/QN -> u_path.u_group_e.value[22]$_DFF_P_/D
    setup interp  -55.1 ps  21 cells  u_path.g_field[6].field[28]$_DFF_P_/QN -> u_path.u_interp.g7_feature[31]$_DFF_P_/D
    setup gather  -35.2 ps  17 cells  u_march.g0_step[1]$_DFF_P_/QN -> u_path.u_addr.partial_sum_q[10]$_DFF_P_/D

The ports and crossings keep 225 ps or more at 0.909 ns (sample and ready
outputs +225.3 ps, ray and brick inputs +278.7 ps, crossings +264.9 ps), and
the macro reads over 600 ps. Hold at FF does not depend on the period and
stays at run 015's figure.

What it showed
--------------

- Six classes miss by 35 to 64 ps, as run 011 foresaw for a 10% cut. All
  are gate-limited: 17 to 26 cells and a wire share of 1% or less, so
  placement alone can't win the time. SLVT is already on 3 to 8 cells of
  each worst path, and the block's SLVT share is 5.5% of 32%.
- The lane loop's worst path runs from lane 1's exit axis through the
  compaction into lane 0's ``exit_step``. The loop moves state from lane
  to lane, so its launch and capture registers are the same set of lane
  registers, and a clock delay that gives one lane's capture more time
  takes it from that lane's next launch.
- The field pipeline keeps only +6.6 ps, the class to watch.

The grade's closure plan (specification, The 1.1 GHz grade) follows from
this; run 018 is its layout.
