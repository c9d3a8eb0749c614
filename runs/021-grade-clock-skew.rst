Run 021: where the grade's clock skew comes from
================================================

Release 1.2 closes with a register-path skew of -32.7 to +34.5 ps at SS,
twice the 1.0 GHz part's, and its z lerp class closes with the capture
clock 24.6 ps early (run 018). We timed the ``clk`` tree of the grade's own
databases after the clock tree stage (``4_cts``), after global route
(``5_1_grt``) and in the final layout (``6_final``), at every ``clk`` sink
(9,904 registers and 12 macro clock pins), and did the same for release
1.0's tree, which release 1.1 keeps. Every stage was timed in OpenROAD from
the same placement estimate (the flow's own wire values), and the final
layout also from its extraction (``build/g1100/views/vrs_sampler.spef``).
Nothing was laid out again. Tree: be00ff8 with the scripts of this run.

Finding
-------

The skew is made in the clock tree stage and nothing after it moves the
tree. Between ``4_cts`` and ``6_final`` no clock cell was added, removed,
resized or moved, every register keeps its clock path, and with the same
estimate every register's arrival is the same to 0.1 ps (0.7 ps in 1.0).
Every cell on a
clock path at both stages is one of the 541 ``BUFx12_ASAP7_75t_L`` clock
buffers or the 108 clock gates, so no hold or repair buffer sits on a
clock net. The repair after the tree left the tree as the tree builder made
it. The builder reported latencies of 298.8 to 328.0 ps when it built the
tree, which is 313.7 to 344.4 ps with the SDC's late derate of 1.05, and
the router's estimate of ``4_cts`` gives 313.6 to 344.4 ps once the macro
clock buffers are taken off (1.0: 298.5 to 324.7 ps reported, 313.6 to
340.9 ps timed). Extraction narrows the estimate's skew by about a third
at every corner, in both parts.

Most of the doubling comes from our own macro clock lead in
``flow/cts_post.tcl`` (run 003), not from the tree builder. Each macro gets
a clock buffer beside the nearest leaf buffer, which then climbs the tree a
level at a time while hold at the macro's pins improves. A climb is judged at
the macro's pins only. The buffer stays near the north edge, so each climb
hangs a longer wire and one more load on a net nearer the root, and every
register below that net comes later. In the grade, E3's buffer and both
register files' ended on the net of ``clkbuf_2_2__f_clk``, 30 um south of
them, which feeds 3,146 registers, and E0 and E1's and E2's on two nets
below it (``clkbuf_3_1__f_clk`` and ``clkbuf_leaf_9_clk``). The four W
banks' buffers ended on the net of ``clkbuf_3_0__f_clk``. Against the same
tree with the buffers taken off, all 3,146 registers come at least 8.5 ps
later, the 404 below ``clkbuf_3_1__f_clk`` 18.5 to 22.5 ps, and 6,034 of
the 9,904 registers do not move. In 1.0 the same hook left one buffer on a
net that high and spread the others over six nets lower down. It
delayed 250 registers by 10 ps or more (2,067 in the grade), and the
extremes of its register-path skew did not move.

The z lerp's worst path (``u_path.g_field[6].field[28]`` to
``u_path.u_interp.g7_feature[6]``) is a side effect, not skew spent on
timing. Its two registers stand 13 um apart in the south-west, but their
clock paths part after the first level: the capture register's gate is fed
from the west level-2 buffer (``clkbuf_2_0__f_clk``), the launch register's
from the east-centre one (``clkbuf_2_1__f_clk`` at x = 133 um), whose branch
runs back west through ``clkbuf_3_0__f_clk``, the net that carries the four
W bank buffers. Of the 24.6 ps, the builder's tree gives 15.4 ps, the W
bank buffers 6.3 ps and the extraction 2.9 ps. Nothing gains by it: the
capture register's own worst outgoing path has +293.6 ps of slack and the
launch register's worst incoming path +755.6 ps, and at the clock tree
stage +289.1 and +751.6 ps. In 1.0 the same two gates share the
branch down to level 2 and the class's worst path has +2.6 ps of skew.

The flow's clock tree arguments are the stock flow's with our buffer list,
so they give the tree builder no bound on skew, and it was free to spend
skew on timing. The stage's log tells of none spent on purpose, and the z
lerp pair shows no gain from its share. The builder's own share is still
wider in the grade than in 1.0, -27.4 to
+32.1 ps against -22.1 to +22.6 ps at the estimate, with the same spread of
register arrivals (33.7 and 33.4 ps).

Arrivals and skew by stage, SS
------------------------------

Register arrivals are the ``clk`` registers' clock pins, midway between
early and late as in the closure report. Skew is the capture register's
arrival less the launch register's on each endpoint's worst setup path
between two registers of one clock (18,944 paths in the grade, 18,943 in
1.0). The z lerp pair is the class's worst path of the final layout in
each part (``field[28]`` to ``g7_feature[6]`` in the grade, ``field[28]`` to
``g7_feature[31]`` in 1.0), followed through the stages.

.. list-table::
   :header-rows: 1

   * - Part, stage
     - Parasitics
     - Register arrivals (ps)
     - Spread (ps)
     - Register-path skew (ps)
     - z lerp pair (ps)
   * - grade, clock tree, macro clock buffers taken off
     - estimate
     - 313.6 to 347.3
     - 33.7
     - -27.4 to +32.1
     - -15.4
   * - grade, clock tree (``4_cts``)
     - estimate
     - 313.6 to 369.8
     - 56.2
     - -49.8 to +54.5
     - -21.7
   * - grade, global route (``5_1_grt``)
     - estimate
     - 313.6 to 369.8
     - 56.2
     - -49.8 to +54.5
     - -21.7
   * - grade, final (``6_final``)
     - estimate
     - 313.6 to 369.8
     - 56.2
     - -49.8 to +54.5
     - -21.7
   * - grade, final (release 1.2)
     - extracted
     - 268.2 to 310.4
     - 42.2
     - -32.7 to +34.5
     - -24.6
   * - 1.0, clock tree, macro clock buffers taken off
     - estimate
     - 312.0 to 345.4
     - 33.4
     - -22.1 to +22.6
     - +0.8
   * - 1.0, clock tree (``4_cts``)
     - estimate
     - 312.0 to 345.4
     - 33.4
     - -22.1 to +22.6
     - +0.8
   * - 1.0, final
     - estimate
     - 312.0 to 345.4
     - 33.4
     - -22.1 to +22.6
     - +0.8
   * - 1.0, final (release 1.0)
     - extracted
     - 267.0 to 287.7
     - 20.6
     - -14.6 to +15.2
     - +2.6
   * - 1.1, final (release 1.1)
     - extracted
     - 267.1 to 287.7
     - 20.6
     - -14.6 to +15.2
     - +2.7

The extracted rows of the grade and of 1.0 give the closure reports'
figures of runs 018 and 011 to the tenth. Sign-off's clock report of run 019 gives
203.0 to 332.9 ps because it takes late arrivals and counts the macros:
the registers alone arrive at 286.4 to 332.9 ps late, and 203.0 ps is bank
E3's clock pin, whose buffer climbed two levels.

Corners of the grade
--------------------

The estimate gives the same figures at ``4_cts``, ``5_1_grt`` and
``6_final`` at every corner, so one row stands for the three.

.. list-table::
   :header-rows: 1

   * - Corner
     - Parasitics
     - Register arrivals (ps)
     - Spread (ps)
     - Register-path skew (ps)
     - z lerp pair (ps)
   * - SS
     - estimate
     - 313.6 to 369.8
     - 56.2
     - -49.8 to +54.5
     - -21.7
   * - SS
     - extracted
     - 268.2 to 310.4
     - 42.2
     - -32.7 to +34.5
     - -24.6
   * - TT
     - estimate
     - 234.7 to 283.7
     - 49.0
     - -42.1 to +46.9
     - -14.5
   * - TT
     - extracted
     - 200.8 to 234.9
     - 34.0
     - -27.4 to +29.9
     - -17.2
   * - FF
     - estimate
     - 188.8 to 233.7
     - 44.9
     - -37.4 to +42.2
     - -10.8
   * - FF
     - extracted
     - 161.4 to 191.1
     - 29.7
     - -24.0 to +26.6
     - -13.4

From the reports
----------------

The clock tree stage against the released layout, SS::

    compare g1100_cts_est_SS -> g1100_final_spef_SS
      registers on another clock path: 0
      clock cells: 649, only in g1100_cts_est_SS 0, only in g1100_final_spef_SS 0, resized 0, moved 0
      skew on g1100_final_spef_SS's 18945 register paths: -32.7 to +34.5 ps with its own arrivals, -49.8 to +54.5 ps with g1100_cts_est_SS's
        change of each path's skew: -22.4 to +20.4 ps, standard deviation 3.1 ps

The grade's tree with and without the macro clock buffers, SS::

    compare g1100_cts_nomacro_est_SS -> g1100_cts_est_SS
      registers in both: 9987; arrival change +0.0 / +4.6 / +22.5 ps (min / mean / max), standard deviation 6.5 ps
        below clkbuf_3_1__f_clk: 404 registers, change +21.1 ps on average, +18.5 to +22.5 ps
        below clkbuf_leaf_9_clk: 1341 registers, change +14.0 ps on average, +10.8 to +21.6 ps
        below clkbuf_3_0__f_clk: 724 registers, change +9.2 ps on average, +6.3 to +14.6 ps
        below clkbuf_3_2__f_clk: 1401 registers, change +8.5 ps on average, +8.5 to +8.5 ps

The same ``4_cts`` databases timed in the router's session::

    tree_latency: 4_cts.odb: clk registers 316.8 to 365.2 ps, range 48.4 ps
    tree_latency: without the 10 macro clock buffers: clk registers 313.6 to 344.4 ps, range 30.8 ps
    tree_latency: 4_cts.odb: clk registers 313.7 to 340.9 ps, range 27.3 ps
    tree_latency: without the 10 macro clock buffers: clk registers 313.6 to 340.9 ps, range 27.4 ps

The first two lines are the grade's, the last two 1.0's, whose tree builder
reported 298.5 to 324.7 ps.

What the next layout of the grade would change
----------------------------------------------

The cause is a flow setting of our own, so the next layout would change
the macro clock lead in ``flow/cts_post.tcl`` and leave release 1.2 as
released:

- A climb must not make the registers under the new tap later by more
  than a small bound, such as 2 ps, checked with the placement estimate
  that the hook already uses for the macro's pins.
  Alternatively, the buffer moves beside the new tap's driver at each
  climb, so that the wire to the north edge hangs behind the buffer.
- The hook is shared with the 1.0 GHz part, whose database ``make`` must
  still rebuild as released, so the bound would be a setting that only
  ``flow/config_1100.mk`` gives.
- A bound on the tree builder's own skew would go at its share, which is
  a third wider than 1.0's. The router takes it as an option of its own,
  so it would be given in ``tools/tools.mk`` as the hold repair's own
  arguments are, for the grade only. We have not tried it, and what it
  costs in hold buffers and setup would be judged on that layout.

Without the hook's extra delay the estimate's skew at the stage is -27.4
to +32.1 ps. Scaled by the extraction as in both parts, that suggests about
-18 to +21 ps on a routed layout, and about -17 ps on the z lerp pair. This
is a projection from this layout, not a measurement.

Commands
--------

OpenROAD can't read the router's ``.odb``, so the stage databases were
written as DEF by the flow's runner with ``flow/export.tcl``, as the
Makefile's ``PLACED_DEF`` rule does, with ``$(ORFS)`` set up with the
grade's settings (``BUILD=build/g1100``, ``FLOW_CONFIG=flow/config_1100.mk``)
or the 1.0 part's, and its log moved out of the build::

    ODB=$PWD/build/g1100/orfs/results/asap7/vrs_sampler/base/4_cts.odb \
      DEF=$PWD/build/skew-study/g1100/4_cts.def NETLIST=$PWD/build/skew-study/g1100/4_cts.v \
      $(ORFS) run RUN_SCRIPT=$PWD/flow/export.tcl RUN_LOG_NAME_STEM=export_g1100_4_cts \
      LOG_DIR=$PWD/build/skew-study/logs

and the same for ``5_1_grt`` and for 1.0's stages into
``build/skew-study/r10/``. Each row of the tables is one OpenROAD session of
``scripts/clock_arrivals.tcl``, which writes the sinks with their clock
paths, the clock cells and the register paths as tables::

    ARRIVALS_DEF=build/skew-study/g1100/4_cts.def ARRIVALS_SDC=constraints/g1100/func.sdc \
      ARRIVALS_CORNER=SS ARRIVALS_OUT=build/skew-study/tables/g1100_cts_est_SS \
      PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -threads 4 -exit scripts/clock_arrivals.tcl

The extracted rows add ``ARRIVALS_SPEF`` (the views' SPEF of each part,
``build/eco1/views/vrs_sampler.spef`` for 1.1), the rows with the macro
clock buffers taken off add ``ARRIVALS_WITHOUT_MACRO_BUFFERS=1``, and the
outgoing and incoming slack of the z lerp registers comes from
``ARRIVALS_FOCUS``. ``python3 scripts/clock_skew_tables.py PREFIX ...``
prints each table's figures, ``--compare`` the changes from the first
prefix to each later one, and ``--pair LAUNCH CAPTURE`` one path's skew in
each. The router's ranges come from ``scripts/tree_latency.tcl`` in the
flow's runner, called as the export above with ``RUN_SCRIPT`` changed.

View read-back of release 1.2
-----------------------------

The read-back of run 012 had not been run on the grade's views
(``views/1.2/``, equal to ``build/g1100/views/``). The context constraints
of the 1.0 GHz part (``tests/context/context.sdc``) hold its 1.0 ns period
and link budgets, and against the grade's block they put the link inputs
57.4 ps and the scan inputs 364.5 ps off at SS. The grade's context
constraints are ``tests/context/context_1100.sdc``: 0.909 ns, 364 ps on the
link inputs, 409 ps on the link outputs, and 0.909 ns on the resets and
crossings. ``tests/context/context_slack.tcl`` takes them from
``CONTEXT_SDC``, and reads ``context.sdc`` without it.

``make g1100-view-check`` does not pass ``CONTEXT_SDC`` yet, so we ran the
steps of the ``view-check`` rules by hand with the grade's variables into
``build/g1100/view-check/``, with ``CONTEXT_SDC`` added to the two context
sessions. No layout stage and no view was made again. Both corners pass
with the tolerance of 8 ps. Context minus block, in ps, the difference of
largest size in each group:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ray and brick inputs (262)
     - +2.4
     - +2.0
     - +1.4
     - +0.7
   * - ``smp_ready``
     - +2.4
     - -1.0
     - +1.2
     - -0.1
   * - AHB inputs (22 timed)
     - -2.4
     - +7.8
     - -0.6
     - +2.8
   * - link outputs (67 timed)
     - -12.8
     - -12.7
     - -5.6
     - -7.3
   * - AHB outputs (35)
     - -7.4
     - +6.6
     - -3.6
     - +3.8
   * - scan ports (32 timed)
     - -13.0
     - -9.1
     - -5.7
     - -5.6

The block's own worst slacks in the same tables: link inputs +273.9 /
+56.2 ps at SS and +393.6 / +19.2 ps at FF. From the comparison::

    SS: block against context, slack in ps, tolerance 8 ps
      hold   AHB inputs       59     22         47.6           55.2         7.8  haddr[4] (+7.8)
      PASS
    FF: block against context, slack in ps, tolerance 8 ps
      PASS

The AHB inputs' hold at SS passes by 0.2 ps. It is the difference that
run 012 found in 1.0 (+7.7 ps): the views assume a sharp ``hclk`` edge,
and the integration notes already ask the chip for an edge no slower than
the block's BUFx2.

Not checked
-----------

- The tree as the builder left it before the repair after the tree: the
  stage writes no database in between. That the repair did not move it
  rests on its latency range, which matches the builder's own report at
  both ends in both parts, and on the clock cells, which are all of the
  builder's one cell and name.
- The global-route estimate: OpenROAD can't read the router's routing
  guides from DEF, so ``5_1_grt`` was timed from the placement estimate
  only.
- The extracted skew without the macro clock buffers: a SPEF keeps their
  wires, so that share was measured at the estimate only. The projection
  above is a scaling, not a layout.
- 1.0 at TT and FF (run 011 has them from the extraction), hold paths,
  the shift mode and ``hclk``.
- The view read-back at TT, and through ``make``: with the Makefile as it
  is, ``make g1100-view-check`` reads the 1.0 GHz context constraints.
