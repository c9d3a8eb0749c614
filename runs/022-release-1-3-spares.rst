Run 022: release 1.3, spare cells in release 1.1's routed layout
=================================================================

Release 1.3 is release 1.1 with spare cells, so that a fix found after
tape-out can be made in metal alone. ``make spares`` places them into
release 1.1's routed database (``flow/spares.tcl``) from the committed plan
``flow/spare_plan.tsv``; release 1.1's RTL, constraints and scripts are
unchanged, and ``make`` rebuilds it as before. Three layouts were made; the
third is the release. Tree: 6b2a3dd.

The plan
--------

``make spare-plan`` builds the plan from release 1.1's layout and compares
it with the committed one (``scripts/spare_sizing.py``,
``scripts/hold_profile.tcl``, ``scripts/spare_plan.py``). ECO 1's 48 gates
(29 OA332, 3 OA222, 8 AND4, 8 INV), written out as a netlist of their own and
synthesised again with every cell but the spare kinds barred, give 90
gates::

    spare_sizing: OAI22 48
    spare_sizing: OR2 42
    spare_sizing: 90 gates in spare kinds

Release 1.1's hold profile at FF, from its sign-off extraction, has 101
endpoints under 11 ps in either mode (the worst is 9.3 ps). The plan::

    spare_plan: 38 clusters cover every standard cell within 24.0 um, 6 of them in channels between macros
    spare_plan: 101 hold endpoints below 11.0 ps at FF, 57 delay cells beside them
    spare_plan: 25 ungated leaf nets of clk; the farthest from its cluster is clknet_leaf_47_clk, whose sinks centre 69.2 um from c23
    spare_plan: 807 spares (1.65% of 49003 cells), 18 clock leaves
    spare_plan: OR2      84 in the block,  42 in c03, c04, c07 by the sender
    spare_plan: OAI22    96 in the block,  48 in c03, c04, c07 by the sender

Every cluster holds two NAND2, NOR2 and INV and one of each other kind;
the three clusters nearest the sample sender's registers hold one whole
patch between them, the block twice that, and each cluster one delay cell
for every two least-margin endpoints nearest it. The specification's
section Spare cells gives the set and its reasons. The goals in
``signoff/vrs_sampler_1_3.toml`` were set from the plan before each layout:
1,614 cells added (807 spares and their tie cells), none removed, resized or
moved, and 1,238 nets rerouted (807 tie nets, 18 leaf nets and half as many
again for neighbours).

The stage
---------

Each step writes a database in the variant's results
(``6_spare_1_unfilled.odb`` to ``6_spare_5_routed.odb``, then
``6_1_fill.odb``), and the flow's final report and GDS merge follow:

1. Load release 1.1's routed database with its extraction, remove the
   fill, and lock the release's 49,003 cells.
2. Create the spares and a ``TIELOx1`` for each, start them on a small grid
   at their cluster's centre, and legalize: 14 cells moved more than 12
   rows, the farthest 4.2 um.
3. Tie each spare's signal inputs to its own tie cell, put each spare flop's
   clock pin on its planned leaf, and connect the supplies.
4. Take up the wires of the 18 leaves; the incremental global route lays
   them and the 807 tie nets, and stores no congestion marker.
5. Detailed route: 97 violations after the first pass, 0 after the third.
6. Fill again, connect its supplies, set ``dont_touch`` on the spares, tie
   cells and tie nets, and write the database.

The stage takes 20 seconds.

Three layouts
-------------

The first layout hung each spare flop on the nearest ungated ``clk`` net
that reached a flop. Sign-off passed all but the record, but its clock
skew figure was 118.9 ps against release 1.1's 20.6 ps: 17 of the 29 nets
also fed clock gates, a level or two up the tree, so those spare flops
arrived up to 60 ps before their neighbours. A metal-only fix that used one
would have started with that skew. The spare check now fails such a net::

    check_spares: FAIL: clock: clock net clknet_leaf_0_clk of spare_c03_dff_0 is no leaf: it also drives u_path.u_tx.u_fifo.g_entry\[5\].u_gate.u_icg (ICGx1_ASAP7_75t_L) and 10 more

The second layout took only nets that drive flops alone (33 exist), at most
two spare flops each. It signed off, but the drop at TT rose to 2.160%,
over the block's share of 2.15%: ``clkbuf_leaf_50_clk`` and
``clkbuf_leaf_49_clk`` stand 7 um from release 1.1's worst spot
(240.5, 71.6 um) and drove stubs of 43 and 60 um to spare flops south of
them. Hold at FF fell from 9.3 to 6.0 ps at a ray input whose leaf gained a
flop.

The third layout leaves out the leaves whose buffer lies within 15 um of
that spot and those that clock an endpoint under 11 ps of hold at FF, and
matches the 38 flops to the 25 leaves that remain so that the longest stub
is as short as it can be (69 um, at most three flops a leaf). Drop and
hold then came back to release 1.1's within 0.1 mV and 2.6 ps.

Release 1.3 against release 1.1
-------------------------------

Release 1.1 is its sign-off record run (run 015's figures, whose layout
``make`` rebuilds byte for byte); release 1.3 is the ``--record`` run of
``signoff/vrs_sampler_1_3.toml`` on the third layout, and the power at SS
and drop at SS come from ``--only power,ir -D power_corner=SS`` on each.
Slacks in ps.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.1
     - Release 1.3
   * - cells added, removed, resized, moved (goal)
     -
     - 1,614, 0, 0, 0 (at most 1,614, 0, 0, 0)
   * - nets rerouted (goal)
     -
     - 880 (at most 1,238)
   * - placed cells
     - 49,003
     - 50,617
   * - standard-cell area (um2)
     - 7,734.3
     - 7,864.9
   * - core utilization
     - 54.1%
     - 54.7%
   * - SLVT share
     - 5.5% of 49,003
     - 5.3% of 50,617
   * - setup func SS / TT / FF
     - +26.9 / +306.6 / +388.8
     - +26.7 / +306.5 / +389.9
   * - hold func SS / TT / FF
     - +27.7 / +16.0 / +9.3
     - +27.7 / +16.0 / +6.7
   * - setup shift SS / TT / FF
     - +274.0 / +493.2 / +616.2
     - +273.7 / +492.8 / +615.9
   * - hold shift SS / TT / FF
     - +27.7 / +16.0 / +9.3
     - +27.7 / +16.0 / +6.7
   * - clock-pin slew at TT (worst pin)
     - 29.8 ps
     - 42.3 ps (``spare_c27_dff_0/CLK``), within 60
   * - port register skew at SS
     - 7.7 ps
     - 10.2 ps, within 50
   * - power at the workload, TT / SS (mW)
     - 65.26 / 63.51
     - 65.35 / 63.59
   * - leakage, TT / SS (mW)
     - 1.350 / 1.808
     - 1.351 / 1.815
   * - clock power at TT (mW)
     - 2.821
     - 2.871
   * - static drop VDD at TT / SS
     - 2.145% / 2.477%
     - 2.146% / 2.478%, within 2.15% and 2.48%
   * - global-route overflow, the layout routed again from scratch
     - 0 edges
     - 0 edges
   * - wire length (um), vias
     - 331,528, 495,948
     - 332,937, 500,420
   * - router violations, DRC markers beyond the stock classes
     - 0, 0
     - 0, 0

The worst hold at FF moved to ``ray_data[49]`` into
``u_ray_rx.in_data[49]``. That register is on ``clknet_leaf_52_clk``, which
carries three spare flops. Its hold in release 1.1 was 13.0 ps, above the
plan's 11 ps bar for a leaf, so the plan took the leaf, and the three stubs
made its clock later, which left 6.7 ps. That is above zero and close to
release 1.0's +6.8 ps, but 2.6 ps below release 1.1's. A bar of 13 ps or two
flops a leaf would have kept it; the release keeps this layout. The Liberty
views of release 1.3 carry that input's hold arc with the difference.

The spare flops' leaves
-----------------------

``make spare-leaves`` times the registers of release 1.1 on each of the 18
leaves in both layouts, at FF and SS, from each release's sign-off
extraction (``scripts/spare_leaves.tcl``). At FF the
latest clock arrival at a leaf's own registers moved by +0.1 to +4.4 ps,
and their worst hold fell by 0.1 to 4.7 ps, to +6.7 ps at the least; at SS
the arrivals moved by +0.3 to +8.3 ps and hold stayed at +32.7 ps or more.
A spare flop's own clock, at the end of its stub, arrives up to 7.2 ps
after the latest of its leaf's registers at FF and 7.9 ps at SS
(``clknet_leaf_47_clk``, whose stubs are the longest); a fix that uses a
spare flop must time it with that offset.

.. list-table::
   :header-rows: 1

   * - Leaf at FF
     - Registers
     - Spare flops
     - Latest arrival (ps), 1.1 / 1.3
     - Worst hold (ps), 1.1 / 1.3
   * - ``clknet_leaf_59_clk``
     - 25
     - 1
     - 186.6 / 187.9
     - 11.7 / 8.7
   * - ``clknet_leaf_60_clk``
     - 20
     - 1
     - 185.5 / 185.7
     - 11.0 / 10.8
   * - ``clknet_leaf_62_clk``
     - 20
     - 1
     - 181.6 / 181.7
     - 15.6 / 15.5
   * - ``clknet_leaf_33_clk``
     - 13
     - 3
     - 182.2 / 184.5
     - 16.2 / 14.8
   * - ``clknet_leaf_35_clk``
     - 27
     - 1
     - 182.2 / 183.6
     - 12.0 / 9.5
   * - ``clknet_leaf_38_clk``
     - 24
     - 2
     - 178.4 / 180.0
     - 11.3 / 10.3
   * - ``clknet_leaf_41_clk``
     - 16
     - 2
     - 184.4 / 185.1
     - 15.9 / 15.2
   * - ``clknet_leaf_39_clk``
     - 27
     - 1
     - 179.1 / 179.5
     - 17.2 / 16.5
   * - ``clknet_leaf_42_clk``
     - 16
     - 3
     - 180.3 / 182.8
     - 16.6 / 13.2
   * - ``clknet_leaf_44_clk``
     - 20
     - 3
     - 180.6 / 183.6
     - 12.5 / 12.0
   * - ``clknet_leaf_43_clk``
     - 11
     - 3
     - 181.0 / 183.4
     - 12.8 / 10.1
   * - ``clknet_leaf_45_clk``
     - 18
     - 1
     - 176.8 / 178.1
     - 14.7 / 14.5
   * - ``clknet_leaf_46_clk``
     - 22
     - 3
     - 186.3 / 189.7
     - 16.2 / 15.8
   * - ``clknet_leaf_47_clk``
     - 20
     - 3
     - 181.4 / 185.8
     - 21.5 / 19.5
   * - ``clknet_leaf_48_clk``
     - 9
     - 3
     - 177.7 / 181.0
     - 16.9 / 16.4
   * - ``clknet_leaf_56_clk``
     - 24
     - 3
     - 181.9 / 184.4
     - 13.6 / 9.5
   * - ``clknet_leaf_51_clk``
     - 24
     - 1
     - 186.8 / 187.0
     - 11.0 / 9.8
   * - ``clknet_leaf_52_clk``
     - 24
     - 3
     - 187.3 / 190.8
     - 11.4 / 6.7

The spares
----------

``make spare-check`` on the final layout and the list that
``scripts/spare_list.py`` writes from it (committed as
``views/1.3/vrs_sampler_spares.tsv``)::

    kind     spares  worst um  beyond  cell
    BUF          38    29.484       0  u_march.u_setup.g_carry\[1\].held\[127\]$_DFF_P_
    OAI22        96    28.080       0  _078919_
    DFF          38    28.620       0  u_march.u_setup.g_carry\[1\].held\[127\]$_DFF_P_
    share: 807 spares on 48852 cells, 1.65%
    check_spares: PASS: layout and list, 807 spares and 807 tie cells in 38 clusters

Every kind lies within 29.5 um of every standard cell. ``make
spare-finder`` places ECO 1's 90 gates in spare kinds at the centre of the
registers that feed each (``scripts/spare_targets.py``) and gives each the
nearest free spare: all are found, in clusters c03, c04, c05, c07 and c08,
and the farthest lies 40.8 um from its target::

    spare_finder: 90 gates, worst distance 40.840 um at _12868_

That is an estimate of what such a wire costs, not a timed ECO. With the
platform's signal wire (32.3 ohm and 0.173 fF per um) and an OAI22x1 at SS
(4.85 ps per fF), a 40.8 um wire adds about 39 ps, and a path that goes out
and back 82 um about 88 ps. ECO 1's paths into ``data_q[24:17]`` kept
+294.1 ps at SS in release 1.1 (run 015), so either fits; the sender
class's worst path elsewhere had +97.5 ps.

``make spares-floorplan`` holds release 1.3's final layout and chain list
to the floorplan and scan targets with the spare list as exemption; without
the list it fails::

    FAIL     scan chain members: 38 scan flops are in no chain, such as spare_c00_dff_0

and with it::

    pass     scan chain members: 9959 scan flops, each in one chain, 38 spare flops in none
    pass     scan enable tree: 10067 enable pins under 675 buffers, at most 40 loads a net
    check_floorplan: all 13 checks pass

The picture marks the spare and tie cells (``make spares-picture``,
``doc/layout_spares.png``). Six clusters sit in channels between banks,
where cells deep in a channel lie more than 24 um from any point outside
it; the others stand at the channels' mouths, in the open rows and along
the south edge. The global route from scratch found no overflowed edge in
either layout (``make spares-congestion``).

View read-back
--------------

``make spares-view-check`` places release 1.3 from its LEF in the context
of ``tests/context/`` and times it from each Liberty view against the
block's own timing of the final layout. It passes at SS and FF within the
8 ps tolerance on every input group; outputs may read pessimistic in the
context, as for release 1.0 (run 012). From the SS table::

    setup  link inputs     262    262        334.9          337.1         3.1  brick_data[119] (+3.1)
    hold   link inputs     262    262         37.5           38.3         1.7  brick_data[119] (-1.7)
    hold   AHB inputs       59     22         43.5           51.1         7.7  haddr[5] (+7.7)
    PASS

The committed plan is checked by ``make spare-plan``, which builds it again
from release 1.1's layout and compares; with one count of the copy changed
it fails::

    build/rel13/plan/spare_plan.tsv /tmp/bad_plan.tsv differ: byte 3808, line 80

Sign-off
--------

``signoff run signoff/vrs_sampler_1_3.toml --record -j 8`` on the tree of
this record, with ``views/1.3/`` committed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 757 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrs_sampler-1.3: 31 passed; not applicable: antenna, levels, record

Run 023 rebuilt and signed off all four releases from a clean checkout.

Not checked
-----------

- No metal-only ECO was made on release 1.3; the spare finder's distances
  and the wire delay above are estimates.
- The spare flops' leaves were chosen against release 1.1's hold profile
  and drop spot, not against a timing run of each candidate.
- The global-route comparison routes each final layout from scratch in a
  session of its own; it does not reproduce the incremental route of the
  stage, which stored no congestion marker.
