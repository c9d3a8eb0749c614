Run 025: release 1.4, ECO 2 in metal alone on release 1.3
==========================================================

The chip puts one register stage each way on the ray and brick links, so
each sender reacts in up to six words at the block's pins. Release 1.4
takes the change as a late fix on release 1.3's base layers: every cell
stays where it is, and the new ready levels and the hold fix come from the
spares. Three layouts were made; the third is the release. Sign-off and
the own checks ran in the tree at 02718da (the layout, views and sign-off
configuration of 38451c5, with the records after them).

The change
----------

The interface's Flow control levels, in the second ECO patch
(``eco/eco2/rtl.patch``), counts the word that arrives while ``ready`` is
still high, the word after it and the six words of the reaction, so a level
of L leaves L + 8 words of room:

.. list-table::
   :header-rows: 1

   * - Store
     - Places
     - Level (release 1.1)
   * - ray queue
     - 128 (the input register passes its word on or drops it)
     - 120 (122)
   * - batch FIFO
     - 8, no input-register place
     - 0 (2)
   * - brick skid buffer
     - 8 and the input register
     - 1 after the loader's pop of the cycle (3)

The derivation gives the same levels as the job's reading. The brick
level counts the words held once this cycle's pop has left, since a popped
word is in the banks: a stream that the loader takes a word a cycle then
holds one word and keeps ``ready`` high. The RTL change is two constants
in ``vrs_ray_rx`` and the comparison at the D input of ``brick_ready``,
which now subtracts the existing ``pop``; no flop changes, so the patch
needs spare gates only. The rest of the specification and the reference
model need no change, since the model gives the samples and not the links'
timing.

The bench patch (``eco/eco2/bench.patch``) puts the senders behind a
register stage each way in every test and adds the ``levels`` test, which
fills each store behind the stages and again without them::

    ray queue, chip stages: 128 words taken before the hold, level 120, reaction 6
    ray queue, direct senders: 126 words taken before the hold, level 120, reaction 4
    ray queue behind stalled lanes, chip stages: 163 words taken before the hold, level 120, reaction 6
    batch FIFO, chip stages: 8 words taken before the hold, level 0, reaction 6
    batch FIFO, direct senders: 6 words taken before the hold, level 0, reaction 4
    skid buffer, chip stages: 9 words taken before the hold, level 1, reaction 6
    skid buffer, direct senders: 7 words taken before the hold, level 1, reaction 4
    skid buffer behind a marching batch, chip stages: 9 words taken before the hold, level 1, reaction 6

The sign-off suite runs 12 bench runs (its bar), so the three level fills
share one run. The four faults each fail it at the overflow check (sign-off
faults, 4 of 4): release 1.1's RTL (the ray queue takes 129), and each level
raised by one (121, 1 and 2). The workload took 17,411 cycles behind the
stages against 17,371 in release 1.3 (goal at most 17,443, set before the
run from 12 batches at about four cycles of the loop delay for each brick
and two for each batch), with one sample per busy cycle, lane occupancy
0.9326 and the bricks loading in 515 to 1,499 cycles (first word to
batch-end word at the pins, cycles that the block holds the link
included). A probe with the plain level of 1 on the brick link, on the
bench only, took 20,786 cycles (+19.7%) and bricks of at least 800 cycles,
at one sample per busy cycle.

Gate simulation of the first layout failed ``reset_both`` on seeds 2 and 3
(``only 3 ray and 4 brick words went out during the reset``): behind the
stages a sender can still see ``ready`` high in the reset's first cycle,
and the word it sends then counted into its low-ready run. The test now
starts that run again before it sends into the reset; gate simulation
passes 24 of 24.

The plan
--------

``make eco2-plan`` builds the plan from the patched RTL's synthesis and
release 1.3's routed netlist and compares the connection table with the
committed ``flow/eco2_table.tsv``. The functional plan::

    eco_plan: 2 register or macro inputs change
    eco_plan: 23 cut points proved equal, 0 signature pairs refuted
    eco_plan: 12 new cells (2 AND4, 1 AND5, 1 AO21, 1 AO221, 1 AO32, 2 FA, 2 INV, 1 MAJ, 1 XNOR2), 2 inputs reconnected, 14 new nets
    reconnect u_ray_rx.ready_q$_SDFF_PP0_/D, u_brick_rx.brick_ready$_SDFF_PP0_/D

Synthesised again to the spare kinds, the 12 gates are 28: 7 AND2, 1
AOI21, 4 AOI22, 5 INV, 2 NAND2, 4 NOR2, 2 OAI22, 2 OR2 and 1 XOR2, five
deep on both cones. Release 1.3's sign-off extraction at FF has 30
endpoints below +9.3 ps in functional mode (26 ``ray_data`` bits,
``ray_eob``, the sample sender's ``ready_q`` and two scan inputs) and none
in shift mode; each gets an HB4xp67 delay cell. The spare finder placed the
patch at the registers that it feeds and the delay cells at their
endpoints:

- patch gates 3.6 to 62.7 um from their registers (the AND2 spares ran out
  near the ready registers, one a cluster);
- delay cells 0.8 to 71.9 um: the 13 free ones of cluster c34 lie within
  12 um of the ray receiver's registers, and the other 17 are 12 to 72 um
  away.

The change uses 58 spares and cuts their 58 tie nets; the tie cells stay,
their outputs open. It changes 170 nets: 22 nets of release 1.3 that the
patch reads, the 2 nets that lose the ready registers' D pins, 28 new
patch nets, the 58 tie nets, and for each delay cell the net that fed its
endpoint and the new one to it. The 12 gates of the old levels
(``_049373_``, ``_049374_``, ``_083361_`` to ``_083363_``, ``_083366_`` to
``_083372_``) stay with their inputs connected; the last of each cone
drives a net with no load. Sign-off's structure check passes with no
``[[allow]]`` entry for them (7 of 7 items): an open output is none of the
faults that it looks for.

The estimate, made from the plan before sign-off ran, at SS: five spare
gates at about 30 ps and the finder's distances along the deepest path
(97 um on the ray cone, 184 um on the brick cone) at about 0.5 ps an um,
against the D pins' slack of +375 ps (``ready_q``) and +582 ps
(``brick_ready``), leaves about +175 and +340 ps; a delay cell of about
100 ps and its two wires of up to 75 um against the ray inputs' +381 ps
leave about +200 ps. The ready registers feed ``ray_ready`` and
``brick_ready`` directly, so their output budgets do not move. Sign-off
gave +279, +207 and, behind the farthest delay cell, +66 ps (below): the
estimate missed the brick cone and the far delay cells, whose wires cost
far more than half a picosecond an um.

Layers: every net that the change reroutes whole has release 1.3's wires
on M1 to M4 only. Five nets that the patch reads run above M4
(``_009268_`` and ``_009859_``, scan links of the skid buffer's count and
the brick receiver's ``in_valid``; ``_011146_``; ``net2369`` and
``net3541``), and only gain pins, so they keep their wires and gain a
branch. The change routes on M1 to M4; M5 to M9 and V4 to V9 are listed in
``[frozen]`` ``layers``.

The stage
---------

``make eco2`` writes a database after each step, in the variant ``rel14``:

1. Load release 1.3's routed database with its extraction; clear
   ``dont_touch`` on the 58 used spares and their tie nets only.
2. Apply the 184 connections of the table: the spares' inputs leave their
   tie nets, the patch and the delay cells are wired, and the two D pins
   move to the patch (``6_eco2_1_connected.odb``).
3. Take up the wires of the 165 nets that are rerouted whole; the five
   nets above M4 keep theirs (``6_eco2_2_unrouted.odb``), and write the
   patched DEF.
4. In a scratch session from the patched DEF, make the 53,531 other nets
   special wiring with their 933,533 shapes and 59,977 patches, give each
   kept net's new pins a branch net whose other pin is the middle of the
   nearest of its M2 to M4 segments (4.7 to 33.6 um from the new pins), and
   route on M1 to M4.
5. Splice the routed nets and branches into the patched DEF, read it back
   with the fill unchanged, set ``dont_touch`` again on the 749 free spares
   and every tie cell and tie net, and write ``6_1_fill.odb``.
6. Check the rules of the router on the final layout in a box around each
   changed net, then run the flow's final report and GDS merge::

    route_violations: 29 violations, 0 on changed nets; at a kept net and its branch, left to the final check: 10 Short, 9 Lef58SpacingEndOfLine, 8 Lef58EolKeepOut, 2 Corner Spacing; among held nets only: none
    def_splice: 165 nets spliced, 105 of them with wires, and 5 branches joined
    eco2_final: 58 spares used, 1556 spare and tie cells kept dont_touch
    eco_drc: 110 wiring boxes of 170 changed nets checked, 0 markers on changed nets, 0 on other nets only

The whole stage takes about three minutes.

The three layouts
~~~~~~~~~~~~~~~~~

The first rerouted every changed net whole, so the two scan links and three
other nets that it read took M5 and M6 with them. Its held nets carried
their wire segments alone: the path walk of the database gives no vias and
no patches, so the router left 10 spacing faults against shapes it had not
seen, which sign-off's routing check failed (``Lef58EolKeepOut``, corner
spacing and end-of-line at ``net2382``/``net4073``, ``_009267_``/``net887``
and three more pairs). The rule check of the final layout, run on that
layout, finds the same 10 markers::

    eco_drc: 102 wiring boxes of 155 changed nets checked, 10 markers on changed nets, 0 on other nets only
    eco_drc: FAIL: 10 markers on changed nets

The second cut the cones at nets that run no higher than M4. That read the
ray receiver's ``in_eop`` and ``in_eob`` registers straight from the ports,
170 um from the patch, and broke the slew limit at SS on 15 pins (worst
``spare_c09_oai21_0/A1``, 0.558 ns against 0.32).

The third cuts at the nearest equal nets again, keeps the five nets above
M4 with their wires, and takes the held nets' vias and patches from the
wire's own codes. The router's violations in the scratch session are all
at the five branch pins, whose cut segment has line ends that the final
layout does not have.

Results
-------

Sign-off of the third layout with ``--record`` in the tree (SS power and
drop with ``-D power_corner=SS``, ``--only power,ir``)::

    SIGNOFF PASS vrs_sampler-1.4: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at SS, func / shift (ps)
     - +26.7 / +273.7
     - +26.7 / +270.3
   * - setup at TT, func / shift
     - +306.5 / +492.8
     - +226.0 / +490.7
   * - setup at FF, func / shift
     - +389.9 / +615.9
     - +319.8 / +614.4
   * - hold at SS, TT, FF (both modes)
     - +27.7, +16.0, +6.7
     - +27.7, +16.0, +9.45
   * - placed cells, cell area
     - 50,617, 7,864.9 um2
     - 50,617, 7,864.9 um2
   * - leakage at TT / SS (mW)
     - 1.351 / 1.815
     - 1.351 / 1.815
   * - power at the workload, TT / SS (mW)
     - 65.35 / 63.59
     - 65.37 / 63.60
   * - static drop, TT / SS
     - 2.146% / 2.478%
     - 2.146% / 2.478%
   * - global-route overflow from scratch
     - 0
     - 0
   * - wire length (um), M2 / M3 / M4 / M5 to M7
     - 59,503 / 82,149 / 89,082 / 101,203
     - 59,499 / 83,907 / 90,517 / 101,203
   * - wire length, vias
     - 332,937 um, 500,420
     - 336,125 um, 501,661
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - clock skew, worst clock-pin slew
     - 25.8 ps, 42.3 ps
     - 25.8 ps, 42.3 ps

Frozen figures against the goals, all set from the plan before the run:
cells added, removed, resized and moved 0 (goal 0); nets rerouted 170 (at
most 170); ``hold_slack_ns`` 0.009452 (at least 0.0093); ``bench_cycles``
17,411 (at most 17,443). The frozen check passes 18 of 18 items: ports,
pins, pin order, outline, placement, base layers, clock tree and the 11
frozen layers.

Masks (``make eco2-masks``, drawn shapes merged and compared by XOR with
release 1.3's GDS): V1, M2, V2, M3, V3 and M4 differ; V0, M1 and V4 to V9,
M5 to M9 are equal. The LEF equals release 1.3's byte for byte once the
read-back puts the supply pins after the signal pins, in the order in
which the flow made them; the first read-back listed them first.

Paths through the change (``make eco2-slack``, each release's sign-off
extraction), setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.3 setup SS
     - 1.4 setup SS
     - 1.3 hold FF
     - 1.4 hold FF
   * - ``u_ray_rx.ready_q`` D
     - +375.5
     - +279.2
     - +41.7
     - +101.7
   * - ``u_brick_rx.brick_ready`` D
     - +582.1
     - +207.3
     - +48.0
     - +131.8
   * - ``u_ray_rx.in_data[49]`` D (delay cell 1.1 um away)
     - +383.1
     - +295.6
     - +6.7
     - +42.1
   * - ``u_ray_rx.in_data[8]`` D (delay cell 71.9 um away)
     - +381.7
     - +65.8
     - +9.2
     - +153.2
   * - ``u_path.u_tx.ready_q`` D
     - +398.3
     - +316.4
     - +8.8
     - +46.4
   * - ``ray_ready``, ``brick_ready`` outputs
     - +276.1, +369.2
     - +275.6, +366.7
     - +108.3, +59.3
     - +108.1, +59.9

Every delay-cell endpoint gains 35 to 144 ps of hold at FF, far beyond the
+2.6 ps that the worst needed, and loses 82 to 316 ps of setup at SS; the
worst is ``in_data[8]`` at +65.8 ps, behind the farthest delay cell. The
block's worst hold at FF is now ``u_ray_rx.in_data[54]`` at +9.45 ps,
which had +9.4 ps in release 1.3 and so got no delay cell.

Clock arrival at every sink against release 1.3 (``make eco2-leaves``):
10,037 sinks on 425 leaves; at FF the largest change is 0.56 ps
(``clkbuf_leaf_2__010391_``), at SS 0.94 ps; no clock wire moved, and the
changes come from new signal wires beside the leaves in the extraction.

The ports' Liberty arcs, the worst pin of each port, in ps
(``make eco2-arcs``):

.. list-table::
   :header-rows: 1

   * - Port
     - FF hold 1.1 / 1.3 / 1.4
     - FF setup 1.1 / 1.3 / 1.4
     - SS hold 1.1 / 1.3 / 1.4
     - SS setup 1.1 / 1.3 / 1.4
   * - ``ray_data``
     - 137.8 / 141.0 / 138.0
     - -84.1 / -84.1 / 70.2
     - 200.1 / 204.5 / 200.3
     - -92.2 / -92.2 / 206.7
   * - ``ray_eob``
     - 137.9 / 137.9 / 25.0
     - -93.2 / -93.2 / 33.2
     - 189.9 / 189.9 / -27.9
     - -113.3 / -113.3 / 150.1
   * - ``smp_ready``
     - 141.4 / 141.2 / 103.9
     - -95.8 / -95.6 / -56.6
     - 209.1 / 208.7 / 141.6
     - -136.8 / -136.4 / -52.0
   * - ``ray_valid``
     - 123.9 / 123.9 / 123.2
     - -76.9 / -76.8 / -76.0
     - 162.2 / 162.2 / 160.1
     - -78.3 / -78.3 / -76.3
   * - ``brick_valid``
     - 129.4 / 130.1 / 130.2
     - -66.8 / -68.4 / -68.1
     - 183.2 / 184.5 / 184.6
     - -63.0 / -65.0 / -64.2

``brick_data``, ``brick_eop``, ``brick_eob`` and ``ray_eop`` move by less
than 0.7 ps.

Spare finder distance against the routed wire (``make eco2-wires``): the
net that a patch gate drives runs 0.5 to 70.6 um; a delay cell's input and
output nets each run within 14 um of the finder's distance, the longest
74.4 and 74.8 um (``spare_c33_dly_1``, 71.9 um from its endpoint). The
input nets of a patch gate include the whole of each net that it reads,
old wiring and new. Each gate of the patch and each delay cell, with the
finder's distance from its target and the routed length of its nets in
um::

    gate       spare                  finder um output net um input nets um
    _48402_    spare_c09_nand2_0           17.0           0.5          75.6
    _48403_    spare_c09_nor2_0            16.7           4.6          41.0
    _48404_    spare_c09_and2_0            17.9           3.0          68.8
    _48405_    spare_c06_and2_0            22.0          70.6         230.7
    _48406_    spare_c09_aoi22_0           21.1           3.6          93.4
    _48407_    spare_c06_inv_0             16.6          46.9          14.9
    _48408_    spare_c06_aoi22_0           22.5          59.5         182.7
    _48409_    spare_c09_aoi21_0           17.5          19.8         110.0
    _48410_    spare_c11_and2_0            35.0          49.1          90.4
    _48411_    spare_c09_inv_0              3.6          19.0          14.7
    _48412_    spare_c14_and2_0            37.1          46.9         111.0
    _48413_    spare_c09_xor2_0             7.4           5.4          65.9
    _48414_    spare_c09_inv_1              4.4           2.4          55.9
    _48415_    spare_c09_or2_0              4.6          14.3          55.7
    _48416_    spare_c09_nor2_1             7.2          16.2         111.0
    _48417_    spare_c09_nand2_1            8.2           6.6          35.2
    _48418_    spare_c09_oai22_0            4.1          51.2          82.1
    _48419_    spare_c11_inv_0             19.4          58.1          21.9
    _48420_    spare_c08_and2_0            47.5          67.4         109.1
    _48421_    spare_c15_and2_0            57.6          45.9         125.5
    _48422_    spare_c11_nor2_0            15.5          49.7          35.2
    _48423_    spare_c11_aoi22_0           12.3          15.1         168.6
    _48424_    spare_c11_nor2_1            16.4          45.1          72.4
    _48425_    spare_c14_aoi22_0           41.5          51.6         204.0
    _48426_    spare_c11_inv_1             20.2           2.3          58.8
    _48427_    spare_c11_or2_0             18.1          19.9          24.6
    _48428_    spare_c09_oai22_1            6.6          67.2         145.4
    _48429_    spare_c12_and2_0            62.7          65.0         276.7
    delay0     spare_c34_dly_6              1.1           0.8           1.0
    delay1     spare_c34_dly_5              3.2           3.8           4.5
    delay2     spare_c34_dly_12             0.8           1.7           1.7
    delay3     spare_c34_dly_4              2.4           3.0           3.2
    delay4     spare_c34_dly_3              3.2           3.9           4.5
    delay5     spare_c34_dly_11             3.2           3.1           3.8
    delay6     spare_c34_dly_2              3.8           5.0           4.6
    delay7     spare_c34_dly_10             4.4           5.3           6.4
    delay8     spare_c34_dly_9              8.3           9.3           9.6
    delay9     spare_c34_dly_1              8.0           8.9           9.0
    delay10    spare_c34_dly_0              8.9          10.0          10.5
    delay11    spare_c34_dly_8             11.3          11.7          12.0
    delay12    spare_c00_dly_0             17.5          17.6          18.3
    delay13    spare_c34_dly_7              9.7          10.7          11.1
    delay14    spare_c36_dly_1             12.0          12.3          12.5
    delay15    spare_c36_dly_0             12.2          13.1          13.4
    delay16    spare_c31_dly_3             48.9          55.9          56.3
    delay17    spare_c31_dly_2             41.5          54.8          51.8
    delay18    spare_c01_dly_0             17.8          17.3          16.7
    delay19    spare_c07_dly_1              3.2           3.1           3.9
    delay20    spare_c31_dly_1             44.8          53.3          55.4
    delay21    spare_c31_dly_0             45.3          57.1          59.2
    delay22    spare_c37_dly_0             52.6          52.5          52.8
    delay23    spare_c37_dly_1             52.4          51.9          51.9
    delay24    spare_c25_dly_0             44.3          48.6          49.2
    delay25    spare_c35_dly_3             49.1          50.6          51.2
    delay26    spare_c35_dly_2             53.6          56.0          55.2
    delay27    spare_c35_dly_1             50.2          51.7          51.6
    delay28    spare_c35_dly_0             54.4          55.4          57.6
    delay29    spare_c33_dly_1             71.9          74.4          74.8
    eco_wires: 58 spares; longest output net 74.4 um at spare_c33_dly_1
 Release 1.3's
estimate of 40.8 um for ECO 1's gates held for a patch placed at its fan-in
registers; this patch, placed at the registers that it feeds, found its
AND2 gates up to 62.7 um away, since each cluster holds one.

Own checks on release 1.4 (``make signoff-1.4`` with sign-off limited to
the lock check, in the tree): layout checks of both modes and the flow SDC
pass; equivalence of the netlist with the patched RTL, exit 0; scan shift
through all 16 chains with the chain list unchanged; the four-state reset
check, 3 runs; SLVT 5.3% of 50,617; utilization 54.7%; clock tree at SS
297.7 ps insertion and 97.9 ps spread from the first to the last clk
register, at FF 180.0 and 60.0; the plan rebuilt equal; the spare check
(58 used, 749 free, every free spare tied and open, free spares' reach
listed in the README); the floorplan and scan check 13 of 13 on release
1.4's layout; global route from scratch with no overflowed edge.

What was not done
-----------------

- The delay cells were taken by distance alone, as the spare finder gives
  them, with no bound on the wire that follows; the setup that they cost at
  SS was measured after the stage, not bounded before it.
- No metal-only ECO tool is on this machine. The branch routing keeps a
  net's wires by giving the router its new pins and a segment of the old
  wiring as a pin; the router does not know that the two are one net, so
  its checks there are left to the final rule check and to sign-off.
- The bench models the chip's loop as one register stage each way; a top
  with more stages on the links needs the levels derived again.
