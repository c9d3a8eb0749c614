Run 030: release 2.0, the column slot
=====================================

Release 2.0 is release 1.5's function, RTL and bench for a column slot of
the chip: 2:1 with the long axis north-south, the ray scheduler and brick
cache to the west and the MLP engine to the east. It has its own outline,
floorplan, pins, spare plan and clock tree. Before its clock tree was built,
probes on release 1.5's flow looked for the cause of that release's clock
skew and global-route overflow. Sign-off and the own checks ran in the tree
at the release's commit.

Outline
-------

48% of the part's 10,001.7 um2 of cells and macros at 2:1 gives a core of
1,890 sites by 756 rows, 102.060 x 204.120 um (aspect 2.000). With the
part's core margins the die is 106.130 x 208.475 um, 22,125.5 um2 against
the 22,297 um2 goal. M8 and M9 keep the part's widths, pitches and
directions, so the die carries five M9 straps of each net (the strip
carries 13 and 14).

Floorplan
---------

``flow/regions_2_0.tcl`` cuts the core into bands across its width, sized
from each unit's synthesized area at the placement density (0.60), with
the gates that synthesis named alone shared out in proportion. A band is
never shorter than its macro rows need. The banks' band holds the eight
banks in two rows of two mirrored pairs, group W flush with the west edge
and group E with the east edge, so that the street between the columns and
the one between the rows meet at the gather. Its least height (96 um) is
more than its units' share, so it fills to 0.28 at the floorplan while the
other bands share the rest and fill to 0.52 or 0.53. The register files
stand as one pair in the queue band, 16 um east of the west edge, which
leaves room for the ray receiver beside the ray pins.

The pins (``flow/pin_place_2_0.tcl``) are placed as ordered groups, each
bus with its bits together and in order: the ray link on the west edge
beside the queue band, the brick link on the west edge beside the centre
band, the sample link on the east edge beside the centre band, and clocks,
resets, AHB-Lite and scan on the south edge. The north edge has no pins.

Two arrangements were laid out to the router without spares
(``make floorplan-compare-2.0``): the banks against the north edge with the
queue to the south (``banks_north``), and the register files against the
north edge with the banks in the south half (``banks_south``).

.. image:: ../doc/floorplan_2_0_compare.png
   :alt: both arrangements, cells by unit and the congestion map of each

.. list-table::
   :header-rows: 1

   * - Figure
     - banks_north
     - banks_south
   * - global placement HPWL
     - 228,626 um
     - 217,813 um
   * - the flow's global route (25% adjustment), overflowed tracks
     - 18
     - 1
   * - the flow's worst setup after global route (slow corner binds)
     - +14.2 ps
     - +13.2 ps
   * - hold buffers of the tree and global-route stages
     - 971
     - 722
   * - routed wire
     - 290,754 um
     - 280,490 um

We chose ``banks_south`` before detailed routing of the release. With the
banks to the north, the lanes and compaction must reach up through the
banks' streets to the gather, the brick receiver spreads along the west
bank column, and the congestion map shows a hot spot in the cross of the
bank streets, where the occupancy logic and the gather meet. With the banks
to the south, data runs north to south: ray pins and queue at the north
edge, lanes and compaction in the centre, the gather in the cross of the
bank streets, the interpolator and sample sender beside the east banks, and
the AHB slave under the banks at the south pins. It has 5% less wire, 17
fewer overflowed tracks and 249 fewer hold buffers. Setup differs by 1 ps,
within what one layout moves.

Release 1.5's clock and overflow
--------------------------------

Release 1.5 signed off with 45.7 ps of register clock skew (1.4: 25.8),
1,530 hold buffers (964) and 108 overflowed tracks at the flow's global
route (15 for release 1.4's RTL in the part's flow). Probes on release
1.5's flow took its changes apart one at a time, each in a build folder of
its own, with the clock measured on each probe's own extraction as sign-off
measures it (the spread of the register arrivals at SS, midway between
early and late, without the macros; this gives release 1.4's 25.8 ps on
release 1.4's layout). The flow is deterministic: the baseline probe
reproduced release 1.5's layout exactly. ``OR_SEED`` seeds only detailed
routing, so layout-to-layout variation was sampled with the placement
density (0.59, 0.61, 0.62) and the gates' offset from their pins.

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow (M6)
     - Hold buffers, tree and route
     - Register skew SS / FF (ps)
   * - release 1.4's RTL, the part's flow and its own pins
     - 15 (15)
     - 1,070
     - 40.2 / 28.3
   * - the same with release 1.4's abstract pins, four densities
     - 26 to 62
     - 988 to 1,310
     - 37.6 to 62.1
   * - release 1.5 as released
     - 108 (86)
     - 1,128
     - 45.7 / 37.4
   * - release 1.5, three densities
     - 45 to 114
     - 1,136 to 1,259
     - 39.3 to 48.7
   * - gates not moved beside their pins
     - 54 (51)
     - 943
     - 40.7 / 29.9
   * - gates not allowed to climb
     - 94 (89)
     - 1,312
     - 35.2 / 24.7
   * - no climb limit
     - 108 (86), the same layout
     - 1,128
     - 45.7 / 37.4
   * - gates behind a buffer placed midway, as the part's flow hung the
       macros
     - 134 (128)
     - 1,418
     - 41.2 / 36.8
   * - no spares
     - 102 (93)
     - 982
     - 41.6 / 27.1
   * - gates behind a buffer beside the driver of the tapped net
     - 79 (76)
     - 1,098
     - 30.6 / 20.8

What they name:

- Most of the skew gap is the new layout. Release 1.4's RTL in today's
  flow lands at about 41 ps (median of six layouts); release 1.4's 25.8 ps
  came from release 1.1's tree.
- Release 1.5's hookup adds 5 to 15 ps. After the climb each gate hangs on
  a net up to three levels above the leaves, and its 40 to 117 um of wire
  to the macro pin loads that net: on one tree the 6,813 registers below
  the six tapped nets arrive 10.9 ps later on average (up to 24.9 ps), and
  the rest do not move. A buffer beside the tapped net's driver, which
  drives the long wire itself, took the same tree from 45.7 to 30.6 ps
  (34.7 and 36.9 on two other trees). The climb limit never bound.
- The hold buffers of the flow's stages are within the controls' range;
  release 1.5's extra came from its layout and its hold round (402 on
  release 1.5, 325 on a control with the same pins).
- The overflow has two parts. Release 1.4's abstract pins, which release
  1.5 keeps, give 26 to 62 tracks over ``w_bank[3]`` with either RTL (the
  15-track control placed its own pins). Release 1.5's placement also puts
  70 to 312 lane cells into the pin channel of ``e_bank[0]`` and
  ``e_bank[1]`` (none in any control), and on the released tree the scan
  restitch after the tree took the route from 31 to 103 tracks. Spares,
  the climb limit and the hook style are not the cause.

Release 1.5's layout stays as it is. Release 2.0 takes the fix into its
own stage after the tree (``flow/cts_post_2_0.tcl``): each macro's gates
hang on a BUFx12 of their own, placed beside the driver of the tree net
that it taps and moved with each climb, and may climb three levels, since
the buffer adds a stage. The tree builder also gets a limit on register
skew (15 ps, ``CTS_MAX_SKEW``; the option stands in ``tools/tools.mk``),
which it spent on data paths without one. On release 2.0's placement the
builder's own figure went from 31.4 to 12.5 ps with the limit, and the
register skew on the extraction from 31.8 to 17.3 ps at SS (16.5 ps at
FF), for 31 ps more insertion delay.

Trial layout and spare plan
---------------------------

The spares go in before the tree, so the delay-cell spares come from a
trial layout: release 2.0's flow with a plan of no profile
(``make hold-profile-2.0``, build ``build/rel20-trial``). Its endpoints
below 11 ps at FF, from its own extraction, are committed as
``flow/hold_profile_2_0_func.tsv`` and ``flow/hold_profile_2_0_shift.tsv``
(140 endpoints). ``make spare-plan-2.0`` makes the plan from release
2.0's own placement and that profile and compares it with the committed
``flow/spare_plan_2_0.tsv``, so a clean rebuild lays release 2.0 out once.
The plan keeps release 1.3's kinds and base set: 35 clusters cover every
cell within 24 um (38 in the strip), and the three clusters with the most
cells take one spare flop more, so the block keeps the part's 38. It holds
784 spares, 76 of them delay cells.

The layout
----------

``make signoff-2.0`` builds the release from the committed plan. The tree
builder reported the tree balanced at 19.4 ps (latency 276.9 to 296.3 ps at
the placement estimate); every macro's gates climbed three levels. The
flow's global route ended with 1 overflowed track (M6), and detailed
routing with none. The first layout kept release 1.5's 12 ps hold round and
signed off at +9.1 ps at FF, below the 9.3 ps goal, on a path from
``scan_in[7]`` into the brick receiver::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_brick_rx.in_data[70]$_DFF_P_
                                            0.0091   slack (MET)

The round's own 264 buffers had moved the tree that its extraction came
from. Release 2.0's round raises every end to 15 ps instead
(``ECO_HOLD_SLACK_MARGIN``); that layout is the release.

Results
-------

.. image:: ../doc/layout_2_0_units.png
   :alt: release 2.0's routed layout, cells coloured by unit

.. image:: ../doc/layout_2_0_gates.png
   :alt: release 2.0's routed layout, the twelve macro clock gates in yellow with a ruler below each and the spares in magenta

The routed layout by unit, and with the twelve macro clock gates (yellow,
each with a ruler below it, at the pin-channel ends of their macros) and
the spares (magenta), from ``make rel20-release-2.0-pictures``.

Sign-off of the release with ``--record`` in the tree, and the SS power and
drop with ``make rel20-release-2.0-power-ss``::

    figures: bench_samples_per_cycle=1 bench_lane_occupancy=0.9326 bench_cycles=17411 synth_cells=45140 die_area_um2=22125 core_area_um2=20832 cell_area_um2=8034 wire_length_um=2.8501e+05 power_mw=51.687 period_ns=1 setup_slack_ns=0.022373 hold_slack_ns=0.014117 ...
    SIGNOFF PASS vrs_sampler-2.0: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 2.0
   * - setup at SS, func / shift (ps)
     - +25.5 / +251.2
     - +22.4 / +389.5
   * - setup at TT, func / shift
     - +303.4 / +482.4
     - +304.3 / +583.6
   * - setup at FF, func / shift
     - +412.9 / +606.7
     - +399.1 / +687.7
   * - hold at SS, TT, FF (both modes)
     - +30.8, +19.2, +12.0
     - +33.3, +22.0, +14.1
   * - placed cells, cell area
     - 50,815, 7,870.9 um2
     - 52,050, 8,034.0 um2
   * - hold buffers
     - 1,530
     - 2,587 (981 after the tree, 153 after global route, 1,453 in the round)
   * - power at TT (mW): total, macros, internal, switching, leakage
     - 51.22, 40.02, 25.40, 4.47, 1.350
     - 51.69, 39.98, 25.92, 4.42, 1.348
   * - power at TT (mW): clock, sequential, combinational
     - 2.438, 4.887, 3.870
     - 3.018, 4.823, 3.864
   * - power at SS (mW): total, macros, internal, switching, leakage
     - 49.54, 40.02, 24.27, 3.47, 1.807
     - 49.90, 39.98, 24.68, 3.42, 1.806
   * - power at SS (mW): clock, sequential, combinational
     - 1.975, 4.219, 3.330
     - 2.469, 4.159, 3.296
   * - static drop, TT / SS
     - 1.199% / 1.470%
     - 1.084% / 1.327%
   * - sign-off clock skew, port skew, clock slew
     - 45.7 ps, 21.0 ps, 29.9 ps
     - 29.3 ps, 13.5 ps, 25.8 ps
   * - clock at SS: insertion, arrivals, spread (ps)
     - 293.1, 198.5 to 326.7, 128.3
     - 288.6, 233.4 to 306.7, 73.3
   * - clock at TT: insertion, arrivals, spread
     - not reported
     - 214.9, 175.1 to 229.7, 54.6
   * - clock at FF: insertion, arrivals, spread
     - 177.7, 120.3 to 206.6, 86.3
     - 172.9, 141.7 to 186.1, 44.4
   * - the flow's global route, overflowed tracks
     - 108
     - 1
   * - global route from scratch at 0%, overflowed edges
     - 0
     - 0
   * - wire length, vias
     - 326,356 um, 501,317
     - 285,010 um, 487,309
   * - DRC, router violations
     - 0, 0
     - 0, 0

The clock rows come from ``scripts/report_clock_tree.py`` on each release's
sign-off extraction; the spread is over every ``clk`` register and macro
clock pin, and every port register is within 14.4 ps of its clock's mean
arrival. Release 1.4 had 97.9 and 60.0 ps of spread at SS and FF. The
skew-bounded tree costs 0.58 mW of clock power at TT, which the other
groups give back in part; the 54.0 mW goal holds.

Macro clocks and pins
~~~~~~~~~~~~~~~~~~~~~

``make macros-2.0`` times the macro clock pins and every macro input pin of
releases 1.4, 1.5 and 2.0 on their sign-off extractions. The macro clocks
still lead the registers, now evenly: at FF the twelve pins lead the
registers' mean by 23.8 to 28.1 ps (1.4: 16.5 to 42.3; 1.5: 7.8 to 52.4),
and the worst hold at a macro input is +14.1 ps (1.4: +11.8; 1.5: +12.1).

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst macro clock slew, 1.4 / 1.5 / 2.0
     - Offset of the macro clock pins against the registers, 2.0
     - Worst macro pin hold, 1.4 / 1.5 / 2.0
   * - SS
     - 52.5 / 54.8 / 53.3 ps
     - -40.9 to -49.0 ps
     - +86.0 / +79.0 / +85.7 ps
   * - TT
     - 38.2 / 37.3 / 36.0 ps
     - -30.0 to -35.6 ps
     - +39.0 / +36.7 / +40.9 ps
   * - FF
     - 31.1 / 28.2 / 26.9 ps
     - -23.8 to -28.1 ps
     - +11.8 / +12.1 / +14.1 ps

Every slew lies within the 227 ps of the macros' tables.

Own checks
~~~~~~~~~~

In the tree, on the release's layout:

- the spare check: 784 spares and 784 tie cells in 35 clusters, every kind
  within 30 um of every cell, the 38 spare flops on ungated leaves of
  registers;
- the floorplan and scan check in the column mode: 14 of 14, with the three
  bad copies of the placement in CI failing at the pin sides, the macro
  orientation and the pin order, and release 1.0's placement failing the
  column's aspect;
- global route from scratch at 0%: no overflowed edge; the flow's own: 1
  track;
- SLVT 4.0% of the cells, utilization 55.3% (sign-off);
- the column context's pin check passes: 132 ray and 132 brick pins face
  the west neighbour and 68 sample pins the east one, 10 um away, and no
  pin stands on the north edge. It fails on release 1.5's strip abstract
  (332 pins) and on a copy of release 2.0's with one pin moved north.

The view read-back passes at FF and fails at SS::

    FAIL: 6 port checks out of tolerance or timed on one side only
      SS setup scan_in[14]: block 753.49, context 766.93 ps
      SS setup scan_in[11]: block 749.08, context 761.64 ps
      SS setup scan_in[6]: block 777.71, context 788.74 ps
      SS hold scan_out[0]: block 173.07, context 183.38 ps
      SS hold hreadyout: block 123.17, context 132.11 ps
      SS setup scan_in[7]: block 806.22, context 814.96 ps

All six are on the optimistic side of the views, on ports with 120 ps or
more of slack; release 1.5 held every port within the tolerance. Read
path by path, the view's setup arc at ``scan_in[14]`` gives the pin 98.8
ps at the clock pin where the block's own path (port to
``u_ray_rx.in_data[86]``, budget from a register behind a lane's clock
gate) gives 87.8 ps, and ``hreadyout`` leaves the context at 199.0 ps
early (its clock-to-output arc after the view's early derate) where the
block's own early arrival is 190.1 ps. With
release 1.5's clock-tree stage the same comparison had failed at SS on the
AHB inputs' hold instead (8.1 to 8.6 ps). The cause was not found, and
the check stays failing.

Run 031 builds and signs off all seven releases from a clean checkout of
1d45f6b.

What failed or was not checked
------------------------------

- Sign-off's register skew is 29.3 ps, above release 1.4's 25.8 ps, the
  target. The latest registers at SS are three spare flops
  (``spare_c34_dff_0``, ``spare_c30_dff_0``, ``spare_c32_dff_0``) at 306.7
  to 303.4 ps and the sample sender's registers on the same leaf
  (``clkbuf_leaf_25_clk``). The stage after the tree moved those flops
  there, 35 to 55 um from their clusters, because every register near them
  in the queue band is behind a clock gate. A plan that puts each cluster's
  flop near an ungated leaf, or a spare flop on a leaf of its own, was not
  tried. Measured as sign-off measures it on the sign-off extraction, the
  register skew is 29.3 ps with the 38 spare flops and 25.9 ps without
  them.
- The view read-back at SS, as above.
- The 15 ps hold round added 1,453 hold buffers, where release 1.5's 12 ps
  round added 402.
- The probes on release 1.5 measured the clock on their own extraction,
  not by sign-off, and ran the hold round on three layouts only.
- Of the overflow's causes in release 1.5, fixing the inner-bank channel
  and the scan restitch were not tried, since release 2.0's floorplan has
  no such channel and its flow's figure is 1 track.
