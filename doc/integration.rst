Integration notes
=================

``vrs_sampler`` is one flat ASAP7 block, placed sixteen times on the chip,
once per render cluster. It lies in a strip between the ray scheduler and
the brick cache to the north and the MLP engine to the south; a derivative
chip places the sampler in a column slot instead (see Release 2.0). The
chips take release 1.6 in the strip and release 2.1 in the column slot (see
Releases 1.6 and 2.1). These notes
give what the chip needs from the block and what the block needs from the
chip. The ports, link formats and registers are in the interface note.

The die is 292.700 x 76.175 um (22,297 um2), long axis east-west, with the
core about 2 um inside it on every side. The outline was fixed at the RTL
freeze. Every figure below comes from the signed-off layout of release 1.0
(run 014), which is the layout of runs 007 to 012 byte for byte, unless the
next section gives another for release 1.1.

Release 1.1
-----------

Release 1.1 changes one field for the chip: the sample batch-end word
carries the tag of the brick that its batch marched on at bits 24:17
(interface note, Sample link), where release 1.0 sends zero. The MLP engine
can use it to check the pairing of ray batches and bricks. Every other bit,
the parity, the flags and the cycle in which the word leaves are the same.

The block was changed by an ECO on the routed 1.0 database (run 015), so
its outline, pins, supply straps, placement of every 1.0 cell and clock
tree are those of 1.0. ``make eco1-views`` writes the 1.1 views under
``build/eco1/views/``, with the same files as the table below; the LEF and
the two Liberty views are committed under ``views/1.1/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - LEF abstract
     - equal to release 1.0's, byte for byte
   * - Liberty views
     - ``scan_in[4]``'s setup and hold arcs up to 30 ps later at SS (a hold
       buffer behind the port), every other arc within 5.3 ps of 1.0's;
       the cell area grows by 3.6 um2
   * - netlist, GDS, SPEF
     - 48 gates of ``data_q[24:17]``'s input logic replaced by 48 new ones,
       and 48 hold buffers added
   * - SDCs
     - the same modes; the budgets are fixed to another register clock
       pin near the mean arrival of this layout
   * - scan chains
     - unchanged
   * - hold at FF inside the block
     - +9.3 ps (1.0: +6.8 ps)
   * - power at the workload, TT
     - 65.26 mW (1.0: 65.25 mW)
   * - static drop at TT
     - 2.15% of the supply, as in 1.0

A chip built with release 1.0 takes release 1.1 by swapping the netlist,
GDS, SPEF, SDCs and Liberty views; the floorplan and the supply design
need no change.

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 is release 1.1's function closed at 1.1 GHz, for the chip's
high bin: the same RTL, laid out again (run 018). It drops into the 1.0 GHz
part's place. ``make g1100-views`` writes its views under
``build/g1100/views/`` with the same files as the table below; the LEF and
the two Liberty views are committed under ``views/1.2/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - LEF abstract
     - equal to release 1.1's (and 1.0's), byte for byte: the same outline,
       pins, M9 supply straps and obstructions. Every signal pin is placed
       from the 1.1 abstract.
   * - ``clk``
     - 0.909 ns; ``hclk`` 2.0 ns and scan shift 10 ns as before
   * - port budgets
     - 364 ps outside on ray, brick and ``smp_ready`` inputs, 409 ps on the
       sample and ready outputs (40% and 45% of the period); AHB-Lite 1.0
       ns; crossings and reset inputs 0.909 ns
   * - Liberty views
     - a new layout, so the arcs move; compared by the first value of each
       table (the sharpest edge and the lightest load). At SS: setup arcs -19.5 to +80.6
       ps (the largest on ``haddr[8]``, against a 1.0 ns AHB budget), hold
       arcs -40.9 to +12.9 ps, clock-to-output -75.7 to +59.0 ps
       (``smp_eop`` the latest). At FF: hold arcs -20.6 to +6.7 ps,
       clock-to-output -45.1 to +26.4 ps. The cell area grows by 237.2 um2
       (11,271.3 against 11,034.1).
   * - clock insertion, mean at the registers
     - ``clk`` 283.7 ps at SS, 211.9 at TT, 170.8 at FF (1.1: 276.9,
       207.7, 168.0); ``hclk`` 50.7, 36.7, 28.7 ps
   * - netlist, GDS, SPEF, SDCs
     - all new; the SDCs are the grade's modes with its budgets
   * - scan chains
     - the same 16 chains and ports, restitched in the new layout: the
       chain list is new
   * - power at the workload
     - 71.40 mW at TT, 69.57 mW at SS, with 2.2 mW in each macro (58.8 mW
       in the macros at SS)
   * - static drop of the block
     - 1.60% at TT and 1.84% at SS, within the block's share of 2.15% and
       2.48%: the chip's share of 0.85% at TT and 0.52% at SS is unchanged
   * - supply grid inside the block
     - the queue register files get M5 straps at a fifth of the core pitch;
       nothing changes at the M9 pins

A chip built with release 1.1 takes release 1.2 by swapping the netlist,
GDS, SPEF, SDCs, Liberty views and chain list, and by closing its own logic
around the block at 0.909 ns with the budgets above. The floorplan and the
supply design need no change.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.1 with 807 spare cells and their tie cells placed
into its routed layout, for a later metal-only ECO. Nothing of release 1.1
moved: the spares went into free sites, only their tie nets and the clock
leaves that gained a spare flop were routed, and the fill was placed again
around them (run 022). ``make spares-views`` writes the views under
``build/rel13/views/``; the LEF, the two Liberty views and the spare list
(``vrs_sampler_spares.tsv``) are committed under ``views/1.3/``.

The chip sees no change of function, pins or supply design. It sees the
timing of a few input ports move, because some spare flops hang on the
leaves that clock the ray receiver's registers:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against release 1.1
   * - LEF abstract
     - equal, byte for byte
   * - Liberty views
     - compared by the first value of each table: 1,337 of 1,456 arcs
       within 1 ps at SS; the ray inputs' hold arcs up to 7.6 ps larger at
       SS and 5.4 ps at FF (``ray_data[49]``), their setup arcs as much
       smaller. The cell area grows by 130.7 um2 (11,164.8 against
       11,034.1).
   * - hold at FF inside the block
     - +6.7 ps at ``ray_data[49]`` (1.1: +9.3 ps)
   * - netlist, GDS, SPEF
     - 807 spares and 807 tie cells added; 18 clock leaf nets and the tie
       nets routed; every other cell in its place
   * - SDCs, scan chains, chain list
     - unchanged; the spare flops are in no chain
   * - power at the workload
     - 65.35 mW at TT, 63.59 mW at SS (1.1: 65.26 and 63.51); the spares
       do not switch, and the spare flops' clock pins and stubs add
       0.05 mW of clock power
   * - static drop
     - 2.146% at TT and 2.478% at SS, within the block's share of 2.15%
       and 2.48%

A chip built with release 1.1 takes release 1.3 by swapping the netlist,
GDS, SPEF and Liberty views.

Metal-only ECO on release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO changes wires and vias alone, on M1 to M7 for signals, and
keeps every base layer (diffusion, poly, gate cuts and implants) as it is:
no cell is added, removed, moved, resized or swapped to another threshold
flavour. It takes its gates from the spare list:

- ``scripts/spare_finder.py`` gives each gate of a patch (a kind and a
  target place) the nearest free spare of its kind, and fails if a kind runs
  out. ECO 1's patch, in spare kinds and placed at its fan-in registers,
  found every gate a spare within 40.8 um.
- A spare is freed by cutting its inputs from its own tie net; the tie cell
  then stays, with an open output. Its outputs are open until the ECO wires
  them.
- The spares and their tie nets carry ``dont_touch`` in the database. The
  ECO clears it on each spare and tie net that it uses, and on no other.
- A spare flop is already clocked from an ungated ``clk`` leaf. It must not
  be moved to another clock net: the wire to it is part of that leaf's
  balance. At the end of its stub (up to 69 um) its clock arrives up to
  7.2 ps after its leaf's registers at FF and 7.9 ps at SS (run 022), which
  a fix that uses it must time with.
- The spare flops are scan flops (``SDFHx1``, output QN) with D, SI and SE
  tied low. A flop that the ECO puts to use is stitched into a chain in the
  same change: its SI from the previous flop of the chain, its QN to the
  next, and its SE to the ``scan_en`` net of its neighbours. The chain list
  must be written again with the new flop, its place in shift order and
  the chain's polarity (QN adds an inversion).
- Chain balance: the fifteen ``clk`` chains hold 659 or 660 flops against a
  limit of 700. A stitch puts each new flop into the shortest chain that
  passes near it, so that every ``clk`` chain stays within one flop of the
  others and at most 700 long.
- Unused spare flops stay out of the chains, with SE tied, so that shift
  never reaches them.

Release 1.4: six-word reaction
------------------------------

Release 1.4 is release 1.3 with ECO 2 made in metal alone. The chip puts
one register stage each way on the two north links, so a ray or brick
sender that keeps its four-word rule puts up to six words on the block's
pins after ``ready`` falls there. The block leaves room for them with new
ready levels (interface, Flow control levels, in the second ECO patch):

.. list-table::
   :header-rows: 1

   * - Store
     - Level in releases 1.0 to 1.3
     - Level in release 1.4
   * - ray queue (descriptors in the input register and queue)
     - 122
     - 120
   * - batch FIFO (records in the input register and FIFO)
     - 2
     - 0
   * - brick skid buffer (words in the input register and buffer)
     - 3
     - 1, counted after the loader's pop of the same cycle

A sender whose words reach the block with no loop delay sends at most four
and works with release 1.4 unchanged. The sample link keeps the four-word
rule, with the block as sender. The record level of 0 holds ``ray_ready``
low while a batch record waits, which costs the workload no throughput,
because the next batch's rays arrive while the next brick loads: 17,411
cycles behind the chip's stages against 17,371 in release 1.3, with one
sample per busy cycle and a brick load of 515 cycles at least (run 025).

The change used 58 spares: 28 gates for the two ready registers' new
levels and 30 HB4xp67 delay cells, one on the data input of each endpoint
below +9.3 ps of hold at FF in release 1.3. The twelve gates of the old
levels stay in place with their inputs connected, and the last of each old
comparison drives nothing. What the chip sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against release 1.3
   * - masks
     - V1, M2, V2, M3, V3 and M4 change. V0, M1 and every layer from V4 up
       are release 1.3's, and so are all base layers: no cell is added,
       removed, moved, resized or swapped
   * - LEF abstract
     - equal, byte for byte (and so equal to release 1.1's)
   * - hold at FF inside the block
     - +9.45 ps (1.3: +6.7 ps; 1.1: +9.3 ps)
   * - setup at SS inside the block
     - +26.7 ps, as in 1.3; at TT +226 ps (1.3: +306 ps), where the delay
       cells now set the worst path
   * - Liberty views
     - the ports whose register got a delay cell trade hold for setup: at
       SS ``ray_eob`` needs -27.9 ps of hold and 150.1 ps of setup (1.3:
       189.9 and -113.3), the worst ``ray_data`` bit 206.7 ps of setup
       (-92.2), and ``smp_ready`` 141.6 ps of hold (208.7). The worst
       ``ray_data`` hold arc falls to 200.3 ps (204.5); the other ports
       move by 2.1 ps at most (``ray_valid`` at SS)
   * - netlist, GDS, SPEF
     - 58 spares connected and 170 nets routed; every other net's wiring
       is release 1.3's
   * - SDCs, scan chains, chain list
     - chains and chain list unchanged; the SDCs' port budgets are
       referenced to another register of the same clock arrival
   * - power at the workload, static drop
     - 65.37 mW and 2.146% at TT, 63.60 mW and 2.478% at SS (1.3: 65.35 mW
       and 2.146%, 63.59 mW and 2.478%); leakage 1.35 mW at TT and 1.82 mW
       at SS, as in 1.3, since a used spare leaked before as well

The setup arcs of the delayed ports leave the chip the rest of the cycle
after its stage register: a ``ray_data`` word must reach the block's pin
206.7 ps before the edge at SS, where release 1.3 took it up to 92.2 ps
after. A chip built with release 1.3 takes release 1.4 by swapping the
netlist, GDS, SPEF and Liberty views and making the six masks.

The 1.1 GHz grade (release 1.2) has no spare cells and keeps the
four-word levels. A chip on the grade that adds the register stages needs
a new layout of the grade with the second ECO patch.

Release 1.5: gated macro clocks
-------------------------------

Release 1.5 is the 1.0 GHz part that the chip takes from here on. It is
release 1.4's function, with the same ports, pins, outline and cycle count,
laid out anew with a clock gate on each of the twelve macro clock pins
(specification, Macro clock gates; run 028). The 1.1 GHz grade (release
1.2) is unchanged, and a chip on the grade keeps its power.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 against release 1.4
   * - LEF abstract
     - equal, byte for byte, so pins, pin order, outline and obstructions
       are release 1.4's
   * - power at the workload
     - 51.22 mW at TT (65.37), 49.54 mW at SS (63.60); 40.02 mW of it in
       the macros (53.61), leakage 1.35 mW at TT and 1.81 mW at SS
   * - static drop
     - 1.20% at TT (2.15%), 1.47% at SS (2.48%)
   * - setup at SS inside the block
     - +25.5 ps (+26.7)
   * - hold at FF inside the block
     - +12.0 ps (+9.45)
   * - Liberty views
     - without ECO 2's delay cells the input arcs return to release 1.3's
       kind: at SS the worst ``ray_data`` bit needs 173.7 ps of hold and
       -50.5 ps of setup (1.4: 200.3 and 206.7), ``ray_eob`` 144.6 and
       -62.7 (-27.9 and 150.1), ``smp_ready`` 189.2 and -115.5 (141.6 and
       -52.0); the other inputs' hold arcs move by -24.9 ps (``ray_eop``)
       to +3.1 ps (``ray_valid``)
   * - netlist, GDS, SPEF, SDCs
     - new; 16 scan chains as before (15 of 659 or 660 ``clk`` flops, one
       of 61 ``hclk`` flops)
   * - spare cells
     - 807 spares and 807 tie cells as in release 1.3's plan, all free,
       listed in ``views/1.5/vrs_sampler_spares.tsv``

The power saving rests on the kit's macro views, which charge 1.345 pJ on
each edge of a macro clock pin whatever its enable. Release 1.5 stops the
edges on which a macro is disabled, 22% of a bank's and 82% of a register
file's on the workload. A compiled SRAM whose clock energy follows its
enable spends little on those edges in any case. If such a memory spends a
share r of an enabled edge's clock energy on a disabled one, the gates save
13.6 r mW: release 1.5 stays at about 51.2 mW, since its macros see only
enabled edges, and release 1.4 would take about 51.7 + 13.6 r mW. For a
memory that spends nothing on a disabled edge, the gates save only the
pin's own few microwatts. Every macro figure here rests on the views'
typical corner and is an estimate.

A chip built with release 1.4 takes release 1.5 by swapping the netlist,
GDS, SPEF and Liberty views; the abstract is the same, and every mask
changes.

Release 2.0: the column slot
----------------------------

Release 2.0 is release 1.5's function for a derivative chip that places the
sampler in a column slot, with the ray scheduler and brick cache to its west
and the MLP engine to its east. Its registers, cycle count (17,411 on the
workload), port timing budgets and spare set are release 1.5's; its outline,
pins, floorplan, power grid and clock tree are its own (run 030). Release
1.5 stays the part for the 4:1 strip, and a chip in the strip keeps it.

The die is 106.130 x 208.475 um (22,125 um2), 2:1 with the long axis
north-south, and the core is 102.060 x 204.120 um with the part's margins.
Signals route on M2 to M7; M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order along the edge
     - Layer, span
   * - west
     - ``brick_data[0]`` to ``[127]``, ``brick_valid``, ``brick_eop``,
       ``brick_eob``, ``brick_ready``; then ``ray_data[0]`` to ``[127]``,
       ``ray_valid``, ``ray_eop``, ``ray_eob``, ``ray_ready``
     - M4; brick y = 110.220 to 122.796 um, ray y = 178.860 to 191.436 um
   * - east
     - ``smp_data[0]`` to ``[63]``, ``smp_valid``, ``smp_eop``,
       ``smp_eob``, ``smp_ready``
     - M4; y = 110.220 to 116.652 um
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``; ``scan_en``,
       ``scan_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to
       ``[15]``; ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``haddr``,
       ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hrdata`` (each in bit
       order), ``hreadyout``, ``hresp``, ``irq``
     - M5; x = 48.108 to 60.684 um
   * - north
     - none
     -

Pins stand 0.096 um apart, bit 0 of each bus at the south end of a
vertical edge and the west end of the south edge. The exact shapes are in
``views/2.0/vrs_sampler.lef``.

The chip grid lands on the block's M9 straps, which keep the part's width
(1.6 um), pitch (21.6 um for each net) and offset: ``VSS`` at x = 5.252,
26.852, 48.452, 70.052 and 91.652 um and ``VDD`` at x = 16.052, 37.652,
59.252, 80.852 and 102.452 um, each from y = 2.151 to 206.289 um. That is
five straps of each net against the strip's 13 and 14. The M8 straps run
east-west under them at 10.8 um, as in the strip.

The 3% of static drop on each rail is the chip's whole allowance, and the
block keeps its shares in the column slot: 2.15% at TT and 2.48% at SS,
fed from every M9 strap, with 2 mW for each macro. Release 2.0 drops
1.08% at TT (a sign-off goal of 2.15% at most) and 1.33% at SS, so the
chip grid may take 0.85% at TT and 0.52% at SS, as in the strip.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (release 1.5)
   * - power at the workload
     - 51.68 mW at TT (51.22), 49.92 mW at SS (49.54); 39.98 mW of it in the
       macros (40.02), leakage 1.35 mW at TT and 1.81 mW at SS
   * - setup at SS, hold at FF inside the block
     - +23.1 ps (+25.5), +14.2 ps (+12.0)
   * - clock insertion at SS, TT and FF (register mean)
     - 288.8, 215.2 and 173.2 ps
   * - register clock skew at SS (sign-off)
     - 20.5 ps (45.7)
   * - Liberty views, SPEF, SDCs, netlist, GDS
     - new; the port budgets by port name are the part's. The Liberty
       views time each data input behind the block's own BUFx2 and take
       its delay off the arcs, and give an early derate for the outputs
       (0.789 at SS, 0.806 at FF) that keeps every early output at or
       before the block's own
   * - scan chains
     - 16, stitched again for the new placement (15 of 659 or 660 ``clk``
       flops, one of 61 ``hclk`` flops), ports on the south edge
   * - spare cells
     - 784 spares and a tie cell for each, every kind within 30 um of every
       cell, listed in ``views/2.0/vrs_sampler_spares.tsv``

A chip in the column slot takes release 2.0's GDS, LEF, netlist, SPEF, SDCs
and Liberty views, and balances its clock tree to the register mean at the
``clk`` and ``hclk`` pins as for the strip.

Releases 1.6 and 2.1
--------------------

Releases 1.6 and 2.1 carry ECO 4, which changes one rule at the brick link.
A word with ``eob`` = 1 and ``eop`` = 0 is a packet word that raises the
framing flag (interface note, Brick link); releases 1.0 to 1.5 and 2.0 took
it as the brick's batch-end word and paired every later batch with the
wrong brick until a core reset. A brick cache that never sends such a word
sees no change: the registers, the flags, the cycle count (17,411 on the
workload) and every bit of the sample link are as before. Release 1.6 takes
release 1.5's place in the strip and release 2.1 release 2.0's place in the
column slot. Each is a new layout with its predecessor's flow and pins;
release 2.1 has a spare plan of its own (run 034). The 1.1 GHz grade (release 1.2) keeps release 1.1's
function and the old rule.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 (release 1.5)
     - Release 2.1 (release 2.0)
   * - LEF abstract
     - equal to release 1.5's byte for byte
     - equal to release 2.0's byte for byte
   * - power at the workload
     - 51.16 mW at TT (51.22), 49.30 mW at SS (49.54)
     - 51.54 mW at TT (51.68), 49.58 mW at SS (49.92)
   * - static drop
     - 1.21% at TT (1.20%), 1.48% at SS (1.47%)
     - 1.08% at TT (1.08%), 1.33% at SS (1.33%)
   * - setup at SS, hold at FF inside the block
     - +30.1 ps (+25.5), +11.4 ps (+12.0)
     - +31.1 ps (+23.1), +10.1 ps (+14.2)
   * - ``clk`` insertion at SS, TT and FF (register mean)
     - 313.7, 234.9 and 190.1 ps (293.1 at SS, 177.7 at FF)
     - 305.8, 228.6 and 184.5 ps (288.8, 215.2 and 173.2)
   * - ``hclk`` insertion at SS, TT and FF
     - 52.8, 38.4 and 30.0 ps
     - 68.3, 50.3 and 40.0 ps
   * - register clock skew at SS (sign-off)
     - 52.2 ps (45.7)
     - 18.4 ps (20.5)
   * - Liberty views, SPEF, SDCs, netlist, GDS
     - new; the Liberty views are written as release 2.0's, with the data
       inputs timed behind the block's own BUFx2 and an early derate for
       the outputs that keeps every early output at or before the block's
       own
     - new, written as release 2.0's
   * - scan chains
     - 16, stitched for the new placement, ports as before
     - 16, stitched for the new placement, ports as before
   * - spare cells
     - 807 spares and 807 tie cells in 38 clusters, all free, listed in
       ``views/1.6/vrs_sampler_spares.tsv``
     - 813 spares and a tie cell for each in 37 clusters, all free, listed
       in ``views/2.1/vrs_sampler_spares.tsv``

A chip built with release 1.5 or 2.0 takes release 1.6 or 2.1 by swapping
the netlist, GDS, SPEF, SDCs and Liberty views. The abstract is the same,
every mask changes, and the chip's clock tree is balanced again to the new
insertion: at SS, release 1.6's ``clk`` arrives 20.6 ps later than release
1.5's, and release 2.1's 17.0 ps later than release 2.0's.

Views
-----

``make views`` writes the hand-off views under ``build/flow/views/``. The
LEF abstract and the two Liberty views are also committed under ``views/``
as generated files, and sign-off holds them to the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - ``vrs_sampler.gds``
     - cells and macros merged
   * - abstract
     - ``vrs_sampler.lef``
     - pins, supply straps and obstructions (see Abstract)
   * - timing
     - ``vrs_sampler_ss.lib``, ``vrs_sampler_ff.lib``
     - functional mode, one corner a session, propagated clocks
   * - netlist
     - ``vrs_sampler.v``
     - final, with scan stitched, without taps and fill
   * - parasitics
     - ``vrs_sampler.spef``
     - one extraction serves SS, TT and FF
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the modes as signed off, port budgets resolved on this layout
   * - scan chains
     - ``scan_chains.json``
     - every chain's ports, flops in shift order and polarity

The ASAP7 extraction rules have one RC corner, and sign-off extracts the
block once for all three corners, so a single SPEF is delivered. It equals
sign-off's extraction apart from its header.

The SDCs are the block's own constraint files with the port budgets fixed
to one register clock pin near the mean clock arrival of this layout, so
that they source no script. The Liberty views are timed from the
functional SDC without its ``set_driving_cell`` lines, since the chip's own
drivers replace them. Each view holds the clock insertion of its corner as
the clock pin's clock tree path arcs. The scan controls are held at 0 in
that mode, so ``scan_en`` and ``scan_mode`` carry no arcs.

The model writer leaves the OCV derates out of its arcs, so the view
writer adds the share of the block's derates to every arc (run 012). The
clock-to-output arcs hold the late delay. For early analysis the chip must
derate the block's cell delay as each view's second line says (0.8386 at
SS, 0.8440 at FF), for example
``set_timing_derate -early -cell_delay 0.8386 [get_cells u_sampler]``.
The arcs assume a sharp clock edge at ``clk`` and ``hclk``. The block's
own timing drove them from a ``BUFx2_ASAP7_75t_L``, which makes the
``hclk`` ports up to 7.7 ps worse at SS than the view shows, so the chip's
clock edge at ``hclk`` (4.95 fF) must be no slower than that buffer's.

The SRAM macros have a typical Liberty view only. Every timing and power
figure of the block that includes them is an estimate, with a 10% derate on
the macros.

We read the views back once in a context of our own, which places the
block from its LEF and times it from each Liberty with the functional port
budgets, driver and load (run 012, ``make view-check``). The link inputs
agree with the block's own timing within 5.6 ps at SS and 2.1 ps at FF;
the outputs are pessimistic in the view by up to 14.8 ps.

Supply and power
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - supply nets
     - ``VDD``, ``VSS``; 0.70 V at TT, 0.63 V at SS, 0.77 V at FF
   * - pins
     - M9 straps running north-south over the core, 1.6 um wide, from
       y = 2.151 to 73.989 um
   * - strap pitch
     - 21.6 um for each net; ``VSS`` at x = 5.252 um (left edge), ``VDD`` at
       x = 16.052 um, then alternating every 10.8 um (14 ``VSS``, 13 ``VDD``)
   * - power at the workload, TT
     - 65.2 mW, of which 53.6 mW in the ten macros (their Liberty power and
       the 2 mW each that the specification adds)
   * - power at the workload, SS
     - 63.5 mW, of which 53.6 mW in the macros
   * - static drop of the block
     - 2.15% of the supply at TT (15.0 mV), 2.48% at SS (15.6 mV), fed
       from every M9 strap

The specification allows 3% of static drop on each rail from the chip's
supply to the cells. The block takes 2.15% of it at TT, the corner at which
sign-off judges it, so 0.85% is left to the chip grid down to the M9
straps; at SS the block takes 2.48% and leaves 0.52%. The SS figures come
from a run of sign-off's power and drop checks at the slow corner on the
same layout (run 010). The chip grid lands on the straps with the
same width, pitch and offset; the block's M8 straps run east-west under
them at a 10.8 um pitch.

Clocks
------

``clk`` is 1.0 GHz and ``hclk`` 500 MHz, asynchronous to each other. The
block's port budgets count from the mean clock arrival at its registers, so
a chip tree balanced to that mean gives the budgets as specified. The mean
insertion from each clock pin to the registers, midway between early and
late:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 276.9
     - 207.7
     - 168.0
   * - ``hclk``
     - 49.9
     - 36.1
     - 28.2

The macros' clocks leave the tree two or three levels above the registers,
so that their inputs meet hold without buffers: at SS the macros are
clocked 31 to 74 ps ahead of the mean register arrival (run 011). They are
no sinks of the mean.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layer
     - Position (um)
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - west, M4
     - y = 58.380, 68.748, 68.652, 69.804
   * - AHB-Lite and ``irq``
     - west, M4
     - y = 62.2 to 74.1
   * - ``scan_in``, ``scan_en``, ``scan_out``, ``scan_mode``
     - west, M4
     - y = 2.0 to 3.5, 38.124, 35.1 to 40.7, 69.324
   * - brick link
     - north, M5
     - x = 88.2 to 121.2
   * - ray link
     - north, M5
     - x = 266.7 to 279.3
   * - sample link
     - south, M5
     - x = 88.2 to 94.8

Pins are 0.084 x 0.024 um on the die edge. Signals use M1 to M7 inside the
block.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ray, brick and sample links
     - ``clk``
     - 0 to 400
     - 0 to 450
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 0 to 1000
     - 0 to 1000

Every port was closed with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load,
which gave input transitions of at most 17.6 ps at SS (9.5 ps at FF) and
output transitions of at most 136 ps at SS (110 ps at FF, ``ray_ready``)
(run 011). Every port is registered at the boundary. The specification lets inputs change from
50 ps after the edge; the block is closed for hold from 0 ps.

Abstract
--------

The abstract blocks M1 to M7 over the whole die, so the chip routes no
signal over the block. M8 is blocked strap by strap and M9 carries only the
supply pins, so the chip grid can continue over the block between the
straps. The well and threshold layers are blocked over the whole die.

Resets
------

- ``rst_n`` and ``hresetn`` may be asserted and released at any time; the
  block synchronizes both edges. Hold ``rst_n`` low for at least 32 ``clk``
  and 16 ``hclk`` cycles, and ``hresetn`` for at least 16 ``hclk`` and 32
  ``clk`` cycles (interface note, Resets).
- ``rst_n`` is the cluster reset: the ray scheduler, the brick cache and the
  MLP engine must be reset with it. The links are paired by batch order
  alone, so a neighbour that kept running across a core reset would leave
  the ray and brick batches paired off by one.
- ``scan_mode`` and ``scan_en`` are 0 in functional use.
- Both resets are asynchronous at the pins. Inside the block their paths
  are bounded by a maximum delay of 1 ns from the pin, clock latency left
  out, with no hold requirement. The views' reset arcs carry the clock
  latency and are up to 43 ps looser than that bound, so the chip should
  time the resets as asynchronous inputs rather than from the arcs.

Scan
----

Sixteen chains with mux-D flops: chains 0 to 14 on ``clk`` and chain 15 on
``hclk``, at most 700 flops each. Shift runs at 100 MHz, with both clocks
at 10 ns and ``scan_mode`` = ``scan_en`` = 1. The flow writes the chain
list with each chain's ports, flops in shift order and polarity to
``scan_chains.json`` in the flow's results, and ``make views`` copies it to
the views.

The shift mode is handed over as the budgets it was closed with, not as a
Liberty view: 3 ns of input and output delay on every port against either
clock, from a ``BUFx2_ASAP7_75t_L`` driver into a 5 fF load, as in
``shift.sdc``. Sign-off met these at every corner with 274 ps of setup
slack at SS. The tester holds both resets inactive while shifting.
