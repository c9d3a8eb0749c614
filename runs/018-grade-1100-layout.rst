Run 018: the 1.1 GHz grade, closure record
==========================================

The grade is release 1.1's RTL (``rtl/`` with ``eco/rtl.patch``) laid out
again at 0.909 ns: ``make g1100-final`` runs synthesis and the flow to GDS
in ``build/g1100/`` with ``flow/config_1100.mk`` and the SDCs in
``constraints/g1100/``. Each layout below took under two minutes from
synthesis to GDS on 8 to 10 threads, so each idea was judged on a routed
layout, with sign-off's slack, power and drop checks run on it. The flow
numbers are the final rows of its repair tables.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree
     - Change and reason
     - Result
   * - 1
     - 2175464 with the grade's first files
     - the 1.0 GHz part's flow settings, grid and pin placement, with the
       grade's SDCs from synthesis on
     - timing met: sign-off setup +20.0 ps at SS, hold +5.1 ps at FF; 50,658
       cells, SLVT 6.8%. Drop 2.21% at TT and 2.71% at SS, both on
       ``u_regfile_hi``, over the block's share of 2.15% and 2.48%
   * - 2
     - as 1, with a register-file grid
     - each queue register file gets a macro grid of M5 straps at 1.08 um
       pitch, in step with the core straps, tied to its M4 pins and the
       M6 straps, with the 2 um halo of the other macros. Reason: one
       core M5 strap of each net crossed each 8.4 um file
     - worse: drop 4.03% at TT at ``clkbuf_macro_9_clk`` beside the file
       and 3.12% on VSS. The halo took away the core M5 straps beside the
       files and the rails they fed, and the new straps had no way to M8
   * - 3
     - d3ae37e
     - the register-file grids without halo and with M5 to M8 stacks
     - drop 1.50% at TT and 1.84% at SS, now on bank E1; SLVT 6.0%;
       the abstract differed from release 1.1's in 376 of 464 signal pins
   * - 4
     - ed17ce4
     - every signal pin from ``views/1.1/vrs_sampler.lef``, shape for
       shape (``flow/pin_place_1100.tcl``)
     - LEF equal to release 1.1's; sign-off setup +21.5 ps at SS, hold
       +3.7 ps at FF on bank E0's write data, drop 1.88% at SS
   * - 5
     - b336dfe
     - hold margin 15 ps in the flow (10 in the 1.0 GHz part). Reason: 3.7
       ps at FF is less than the 4 to 6 ps that flat timing at a chip reads
       worse than the block alone
     - the grade as released: see below

Layout 5 took 46,277 cells from synthesis at 0.909 ns (45,136 for the same
RTL at 1.0 ns), and the flow's estimate had the clock met with 9 ps to
spare. Placement and its repair left the worst path at -148.0 ps behind the
clock tree; the repair after the tree then resized 9,355 cells in its first
step (-9.5 ps), rebuilt 357 cones of logic, and ended at +16.1 ps with
12,338 cells resized and 69 pin swaps. Hold repair added 1,794 buffers
there and 415 after global route. The global router ended with 42 gcell
edges one track over their adjusted capacity, none short of real tracks,
all horizontal and all over bank W3 between x = 72 and 78 um, where only
M6 runs east-west over the macro (the 1.0 GHz layout had 4, over banks W3
and E0, run 011). The detailed router used the spare tracks and left no
violation, and sign-off's routing and DRC checks passed.

Hold cost: with the 10 ps margin the grade's repairs added 688 hold
buffers after the tree and 83 after global route (layout 4; the 1.0 GHz
part took 783 and 133). With 15 ps they added 1,794 and 415, which account
for most of the 1,451 cells and 117.8 um2 between layouts 4 and 5. The
faster cells themselves cost little hold: layout 4 already met the 10 ps
margin at the flow's estimate, and its 3.7 ps at FF came from extraction.

Classes
-------

Worst path of each class at SS, before (run 017, the release 1.1 layout at
0.909 ns) and after (layout 5), from ``make g1100-closure-report``. The
cells column gives the path's depth and its SLVT, LVT and RVT cells. Skew
is the capture register's clock arrival less the launch register's on that
path.

.. list-table::
   :header-rows: 1

   * - Class
     - Needed
     - Before (ps), cells
     - After (ps), cells
     - Skew after (ps)
     - Ends within 50 ps, before and after
   * - reciprocal divider
     - 64
     - -64.1, 26 (8/17/1)
     - +22.7, 25 (7/15/3)
     - +0.2
     - 186, 78
   * - ray setup products
     - 58
     - -58.0, 25 (5/18/2)
     - +23.6, 19 (0/6/13)
     - -1.9
     - 182, 25
   * - x and y lerps
     - 57
     - -57.2, 24 (7/14/3)
     - +30.7, 19 (3/16/0)
     - +14.3
     - 159, 19
   * - lane loop and compaction
     - 56
     - -55.6, 24 (7/12/5)
     - +33.6, 26 (9/11/6)
     - +0.3
     - 157, 37
   * - z lerp and interpolator
     - 55
     - -55.1, 21 (4/11/6)
     - +29.1, 22 (7/13/2)
     - -24.6
     - 20, 3
   * - gather address
     - 35
     - -35.2, 17 (3/2/12)
     - +58.0, 15 (2/5/8)
     - -2.2
     - 61, 0
   * - field pipeline, output FIFO, sample sender
     - none (+6.6)
     - +6.6, 21 (15/5/1)
     - +108.8, 21 (10/10/1)
     - -1.7
     - 8, 0

What closed each class, read from the paths:

- Reciprocal divider and ray setup products: synthesis to 0.909 ns and the
  repair's rebuilt cones. The setup products' worst path is now 19 cells,
  13 of them RVT: the path that limits the class is shorter, not faster by
  Vt. The divider's is one cell shorter with the same Vt mix.
- x and y lerps: five cells fewer on the worst path; its capture register
  is clocked 14.3 ps after its launch register, which the tree gives the
  path.
- Lane loop: two more SLVT cells and sizing on a path of the same depth.
  Its skew is +0.3 ps: the loop closes by cell choice, sizing and
  placement, with no help from the tree, as planned.
- z lerp: the path is one cell deeper and three more of its cells are SLVT;
  it closes with a capture clock 24.6 ps early, which costs it setup.
- Gather address and the field pipeline: two cells fewer on the gather
  path, and both gained margin without being targeted.

The repair's sizing reaches every class at once, so the gain can't be
split among Vt, size and logic by class from the netlist alone; the cells
column shows where Vt changed on the limiting path. The sample-ready input
class is empty in layout 5 because the worst path into its register now
starts at a register; the port path is timed and passes in sign-off.

Against the 1.0 GHz layout
--------------------------

The 1.0 GHz column is release 1.1 (run 015, its clock tree that of run 011);
the grade's is layout 5, from sign-off (``make signoff-1.2``, run 019) and
our own reports. Setup and hold are sign-off's, at the part's own period.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (release 1.1)
     - 1.1 GHz grade
   * - setup, func, SS / TT / FF (ps)
     - +26.9 / +306.6 / +452.8
     - +22.7 / +276.6 / +393.6
   * - hold, func, SS / TT / FF (ps)
     - +27.7 / +16.0 / +9.3
     - +32.1 / +20.6 / +11.4
   * - setup, shift, SS / TT / FF (ps)
     - +274.0 / +493.2 / +616.2
     - +238.8 / +455.5 / +558.4
   * - hold, shift, SS / TT / FF (ps)
     - +27.7 / +16.0 / +9.3
     - +32.1 / +20.6 / +11.4
   * - placed cells (own report)
     - 49,003
     - 51,423
   * - standard-cell area
     - 7,734.3 um2
     - 7,971.4 um2
   * - core utilization
     - 54.1%
     - 55.3%
   * - SLVT share of cells
     - 5.5%
     - 7.1%
   * - ``clk`` mean insertion, SS / TT / FF (ps)
     - 276.9 / 207.7 / 168.0
     - 283.7 / 211.9 / 170.8
   * - skew on register paths, SS (ps)
     - -14.6 to +15.2
     - -32.7 to +34.5
   * - worst clock-pin slew, SS / TT / FF (ps)
     - 38.3 / 29.8 / 26.1
     - 42.6 / 33.5 / 29.5
   * - port registers from the mean arrival, SS (ps)
     - within 8.3
     - within 17.9 (sign-off port skew 15.4 of 45.5)
   * - wire length
     - 331,528 um
     - 330,560 um
   * - power at the workload, TT / SS
     - 65.26 / 63.5 mW at 1.0 GHz
     - 71.40 / 69.57 mW at 1.1 GHz
   * - static drop, TT / SS
     - 2.15% / 2.48%
     - 1.60% / 1.84%
   * - DRC markers beyond the stock classes, router violations
     - 0, 0
     - 0, 0

The skew on register paths doubled. The router's setup repair may change
the clock tree a little where a miss is small, as its own help says, and
the grade's repair ran from -148 ps down to such misses; we did not
separate its share from the tree builder's. The spread of register arrivals
at SS is 268.2 to 310.4 ps. The
drop fell by a quarter with the register files' straps, although the power
rose by 9%.

Picture
-------

``doc/layout_vt_1100.png`` is layout 5 drawn by ``scripts/vt_picture.tcl``
(``make g1100-pictures``), which counted 3,642 SLVT cells of 51,423. The
script was seen to fail on a DEF that does not exist, on one whose cells
are all unplaced and on one without SLVT cells. It marks the SLVT cells by
adding them to the viewer's selection, which ignores a name that it can't
find; the script does not count what was selected.
