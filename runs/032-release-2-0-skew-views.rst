Run 032: release 2.0 with the register skew trim and driver-timed views
=======================================================================

Run 030 left release 2.0 (1d45f6b) open on two targets: sign-off's
register clock skew was 29.3 ps against release 1.4's 25.8 ps, and the
column view read-back failed at SS on six ports. This run found the cause
of each, put a fix into the release's stages, laid release 2.0 out again
from its committed plan and signed it off in the tree with ``--record``.
The release is commit 052e25f; its stages came in 9448624 (clock tree)
and 202cd5e (views). Releases 1.0 to 1.5 are untouched: their settings
never set the two new switches.

Register skew
-------------

Timed at SS on run 030's final layout and sign-off extraction, as sign-off
counts it (the spread of each register's mean of early and late clock
arrival, macro pins and clock gates left out), the 9,942 registers of
``clk`` spread 29.3 ps. The spread sits in a few leaves of the register
tree that the tree builder balances with the rest:

- Early: the ungated leaves ``clkbuf_leaf_21_clk`` and
  ``clkbuf_leaf_23_clk`` by the register files (257 to 260 ps, mean of
  early and late), each with spare flops on it.
- Late: the leaves under ``clknet_5_0__f_clk`` and ``clknet_5_1__f_clk``,
  the two nets that the east banks' gate buffers tap after their climb
  (278 to 285 ps), and on one of them (``clkbuf_leaf_25_clk``) the spare
  flop ``spare_c34_dff_0``, which the stage after the tree joined to that
  leaf from 67 um away.
- The rest of the registers, gated and ungated, lie between 260 and 278 ps.

The placement's own estimate at the end of the stage after the tree (the
gates hung and climbed, the spare flops joined) gave the same picture,
29.9 ps, with the same leaves at both ends, so the tree can be judged
there. The tree builder's own ``repair_clock_tree`` was tried on that
database (``-no_timing -judge_by skew`` and ``-max_skew 15``): it counts
the macro gates' offsets as skew (86 ps) and changed nothing.

The fix is a trim at the end of the stage after the tree
(``flow/clock_trim.tcl``, before the timing repair): it times the tree on
the placement estimate, and steps the leaf buffer that holds the latest
register up one size (at the largest, its driver) and the one that holds
the earliest down, among BUFx2 to BUFx24. A step stays only if it moves
that leaf's end inwards without widening the spread and keeps every
register's clock slew within 45 ps at SS; a leaf whose every size was
taken back is not tried again. Only buffers of the register tree change,
never the gates' buffers or the gates. A first version that stepped every
leaf outside a window each round oscillated (28.6, 30.2, 25.8, 28.5 ps),
since the cell list is not in the order of delay at every load; a version
that kept only steps that narrowed the spread stopped at two early leaves
of equal arrival. On run 030's database the kept version took the estimate
from 29.9 to 17.9 ps in 28 trials, with the macro clock leads unchanged.

In release 2.0's new layout it resized nine buffers: ``clkbuf_leaf_25_clk``
and the drivers of the two tapped nets to BUFx16f, and six early leaves to
BUFx8 or BUFx4f (33.1 to 19.6 ps of late arrival on the estimate).

Views
-----

Read path by path on run 030's layout:

- **Scan inputs, setup.** The model's input constraints are scalar and
  were timed from a sharp edge at the pin. ``scan_in[14]`` reaches its
  first flop through an INVx2 at the end of 8 fF of wire from the south
  edge; behind the BUFx2 of the block's SDC its first stages run
  slower, and the view's setup arc was 11 ps short of the block's own
  (-98.8 against -87.8 ps at the clock pin). Timing the view with the
  driver's transition alone at the pin overshot: on the new layout
  ``scan_in[14]`` then read 8.7 ps pessimistic in setup and 10.1 ps
  optimistic in hold.
- **Outputs, hold.** The model writer's clock-to-output arcs lie above the
  block's own late arrival: ``hreadyout`` at SS, nominal, 214.9 ps in the
  arc at the 5 fF load against 200.7 ps in the block, the same 14 to 15 ps
  at every load and with any clock transition. The early derate was the
  smallest ratio of early to late arrival in the block (0.853, set by
  ``hreadyout`` itself), so the context's early ``hreadyout``, the arc times
  that ratio, came 8.9 ps after the block's.

Release 2.0's views (``VIEW_INPUT_DRIVERS = 1``) are timed with the
block's own driving cell on every data input, and the driver's delay,
measured as the change in arrival at the first pin behind each port, comes
off each setup constraint and onto each hold constraint (0.8 to 9.5 ps at
FF, 1.3 to 22.2 ps at SS). The early derate is the smallest ratio of an
output's early arrival to its arc as written, at the SDC's load: 0.789 at
SS and 0.806 at FF. The clock ports stay ideal. Releases 1.0 to 1.5 make
their views as before.

The layout
----------

``make signoff-2.0`` from the committed spare plan, with the trial and the
floorplan comparison left on run 030's stage so that the committed hold
profile stays theirs. Every macro's gates climbed three levels, as in run
030. The flow's global route ended with 4 overflowed tracks on M6 at its
25% adjustment (run 030: 1; the target is 15 at most), and detailed
routing with no violation. Hold buffers: 981 after the tree, 188 after
global route and 1,412 in the 15 ps round, 2,581 in all.

Results
-------

Sign-off with ``--record`` in the tree, and the SS power and drop with
``make rel20-release-2.0-power-ss``::

    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17411 synth_cells=45140 die_area_um2=22125 core_area_um2=20832 cell_area_um2=8015.3 wire_length_um=2.8348e+05 power_mw=51.685 period_ns=1 setup_slack_ns=0.023059 hold_slack_ns=0.014245 ...
    SIGNOFF PASS vrs_sampler-2.0: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030 (1d45f6b)
     - Run 032 (052e25f)
   * - setup at SS, func / shift (ps)
     - +22.4 / +389.5
     - +23.1 / +293.0
   * - setup at TT, func / shift
     - +304.3 / +583.6
     - +306.2 / +519.4
   * - setup at FF, func / shift
     - +399.1 / +687.7
     - +393.7 / +640.1
   * - hold at SS, TT, FF (both modes)
     - +33.3, +22.0, +14.1
     - +34.2, +22.2, +14.2
   * - placed cells, cell area
     - 52,050, 8,034.0 um2
     - 51,943, 8,015.3 um2
   * - hold buffers
     - 2,587 (981, 153, 1,453)
     - 2,581 (981, 188, 1,412)
   * - power at TT (mW): total, macros, internal, switching, leakage
     - 51.69, 39.98, 25.92, 4.42, 1.348
     - 51.68, 39.98, 25.92, 4.42, 1.350
   * - power at TT (mW): clock, sequential, combinational
     - 3.018, 4.823, 3.864
     - 3.018, 4.834, 3.851
   * - power at SS (mW): total, macros, internal, switching, leakage
     - 49.90, 39.98, 24.68, 3.42, 1.806
     - 49.92, 39.98, 24.68, 3.42, 1.820
   * - static drop, TT / SS
     - 1.084% / 1.327%
     - 1.083% / 1.327%
   * - sign-off clock skew, port skew, clock slew
     - 29.3 ps, 13.5 ps, 25.8 ps
     - 20.5 ps, 7.9 ps, 26.1 ps
   * - clock at SS: insertion, arrivals, spread (ps)
     - 288.6, 233.4 to 306.7, 73.3
     - 288.8, 232.6 to 299.5, 66.9
   * - clock at TT: insertion, arrivals, spread
     - 214.9, 175.1 to 229.7, 54.6
     - 215.2, 174.4 to 224.4, 50.0
   * - clock at FF: insertion, arrivals, spread
     - 172.9, 141.7 to 186.1, 44.4
     - 173.2, 141.3 to 183.1, 41.8
   * - macro clock pins against the register mean at FF
     - -23.8 to -28.1 ps
     - -25.5 to -28.8 ps
   * - worst hold at a macro pin, FF
     - +14.1 ps
     - +14.2 ps
   * - the flow's global route, overflowed tracks
     - 1
     - 4
   * - global route from scratch at 0%, overflowed edges
     - 0
     - 0
   * - wire length, vias
     - 285,010 um, 487,309
     - 283,481 um, 485,055
   * - SLVT share, utilization
     - 4.0%, 55.3%
     - 4.5%, 55.3%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The clock rows come from ``scripts/report_clock_tree.py`` on the sign-off
extraction (the spread is over every ``clk`` register and macro clock pin);
every port register is within 7.9 ps of its clock's mean arrival at SS, TT
and FF. The macro rows come from ``make macros-2.0``: at SS the macro
clock pins lead by 42.0 to 49.9 ps, at TT by 31.8 to 36.6 ps, and every
macro clock slew is within the 227 ps of the macros' tables (53.3 ps at
SS). Measured as sign-off counts it, the earliest registers are still on
``clkbuf_leaf_23_clk`` (258.1 ps) and the latest on a leaf of the ray
setup's divider behind a clock gate (278.5 ps); the spare flops lie
between 258.1 and 276.6 ps.

Own checks
----------

In the tree, on the release's layout:

- scan shift through all 16 chains and the four-state reset check (3 runs)
  pass on the final netlist;
- SLVT 4.5% of 51,943 cells, utilization 55.3% of the core;
- the clock-tree report at SS, TT and FF, as above;
- the spare check passes (784 spares and 784 tie cells in 35 clusters, the
  38 spare flops on ungated leaves of registers), and so does the floorplan
  and scan check in the column mode (14 of 14);
- global route from scratch at 0%: no overflowed edge; the flow's own: 4
  tracks;
- the column view read-back passes at SS and FF. At SS the inputs agree
  within 5.6 ps (``haddr[8]`` hold) and the outputs are pessimistic only
  (up to 45.0 ps at ``scan_out[4]`` hold); at FF within 2.2 ps and 19.4 ps.
  The column pin check passes;
- the SS power and drop run: 49.92 mW, 1.33%.

``make finder-2.0`` runs the spare finder on the final layout's 30
least-margin hold endpoints at FF: 29 find a spare. The delay cell for
``delay6`` finds none that leaves the 60 ps setup reserve; the nearest,
``spare_c10_dly_2`` at 19.3 um, would leave 27.4 ps. In run 030's layout
all 30 found one.

What failed or was not checked
------------------------------

- The finder's one endpoint without a spare, as above. The spare plan's
  delay cells stand where the trial layout's profile put them, and the
  trial keeps run 030's tree stage.
- The flow's global route rose from 1 to 4 overflowed tracks, all on M6;
  the map was not read again, since the scratch route and detailed routing
  are clean.
- The trim judges the tree on the placement estimate; on this layout the
  estimate's 19.6 ps of late spread became 20.5 ps of sign-off skew, but
  the correlation is shown on two layouts only.
- The view writer's 14 to 15 ps offset on the clock-to-output arcs was
  measured, not explained; the new early derate bounds its effect on hold,
  and the arcs stay pessimistic for setup.
- Releases 1.0 to 1.5 were not rebuilt in this run; run 033 rebuilds all
  seven from a clean checkout of 7f9374b.
