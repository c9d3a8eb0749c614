Run 034: ECO 4, the brick link's batch end, in releases 1.6 and 2.1
===================================================================

Releases 1.0 to 1.5 and 2.0 took a brick word with ``eob`` = 1 and
``eop`` = 0 as the brick's batch-end word. The interface note (Brick link)
takes it as a packet word that raises the framing flag, and the reference
model and the ray receiver keep that rule. This run mends the brick
receiver as a fourth patch, lays the patched RTL out for both parts that
carry release 1.5's function (release 1.6 in the strip, release 2.1 in the
column slot), signs both off in the tree with ``--record``, and moves
``make signoff`` and CI onto the current parts. The machine was new: every
build folder was rebuilt from the committed files. The machine was replaced
again after release 1.6's sign-off; release 2.1's fourth layout and its
sign-off ran on the new one, from empty build folders.

Cause and fix
-------------

``vrs_brick_rx`` decoded the batch end from ``eob`` alone, in the input
stage (the parity and overflow accounting of each batch) and in the loader
(the store of each word, the resident and closed state, the framing, tag
and flag capture, the zero fill of occupancy halves not received, and
``brick_loading``). A stray ``eob`` on voxel word 433 of brick 1 therefore
closed brick 1 at that word: the sample batch-end word left before brick
1's real batch-end word had arrived, with word 433's bits 7:0 as its brick
tag and its bits 16:9 as flags, voxel words 433 to 511 were never written,
and brick 1's real batch-end word closed a second, empty brick, so that
every later ray batch marched on the wrong brick.

ECO 4 (``eco/eco4/rtl.patch``, after ECO 3's) decodes the batch end as
``eop`` and ``eob`` together in the input stage and carries a word with
``eob`` alone through the skid buffer as a packet word, in one more bit
of the entry (133 bits), which raises the framing flag when the loader
takes it. The loader's ``end_framing`` loses its ``!head_eop`` term, since
a batch-end entry now always has ``eop``.

Test
----

The bench patch (``eco/eco4/bench.patch``) adds the ``brick_eob`` case,
written by ``model/gen_cases.py`` from the reference model: 17 batches,
the odd ones with one stray word each in occupancy word 0, occupancy word
1, voxel word 0, voxel word 433 (an empty ray batch), voxel word 510, word
513 without ``eop``, a word after a correct ``eop`` on word 513, and the
second of three words after an early ``eop`` on word 200. Each is followed
by a correct batch-end word and a clean batch; each batch is drained and
its whole sample batch-end word compared with the model's (framing flag,
brick tag, parity), and the next batch's samples and pairing are checked.

Sign-off takes twelve bench runs at most, and a ``brick_eob`` run of its
own made thirteen (``fail bench/runs: 13 runs (at most 12)``), so the
``errors`` run plays the case after its own, with its sample-link holds
still on. On release 1.5's RTL that run passes its own part and fails in
the new one::

    NOTE 10746000 ps batch 1: eob without eop on brick word 0
    BENCH FAIL 10798000 ps brick_eob: sample batch-end word 18 (000000000008a871) carries brick tag 04, the brick sent for it has 71
    ...
    22 BENCH FAIL lines

On the patched RTL it passes, and every other run passes with the workload
at 17,411 cycles. The fault ``brick_end_on_eob_alone``, which restores
``in_end = in_eob``, fails the ``errors`` run in sign-off's faults check (3
of 3).

Layouts
-------

Release 1.6 is release 1.5's flow on the patched RTL (``make rel16-eco``):
its settings, stages, spare plan and 12 ps hold round. The flow's global
route ended with 27 overflowed tracks at its 25% adjustment (release 1.5:
108), the scratch route at 0% with none, and hold repair added 510 buffers
after the tree, 25 after global route and 110 in the round.

Release 2.1 took four layouts.

1. Release 2.0's flow on the patched RTL. Sign-off's frozen check failed
   against release 2.0's placement::

       fail pins: 264 changes: clk (was M5 48.096 0.0 48.12 0.084, is M5 42.624 0.0 42.648 0.084), ...
       fail pin_order: 2 changes: hsel (was bottom edge after scan_out[15], is bottom edge after hresetn), ...

   Release 2.0's pin stage gives each group a band and lets the placer
   choose the pins within it from the netlist. ``flow/config_2_1.mk`` now
   takes every signal pin from release 2.0's abstract, as release 1.5 took
   release 1.4's (``flow/pin_place_1100.tcl``).
2. With release 2.0's pins, the frozen check passed, but the spare check
   failed on release 2.0's plan::

       check_spares: FAIL: reach: 32 cells are farther than 30.0 um from the nearest BUF spare, the worst _072763_ at 31.887 um
       check_spares: FAIL: reach: 4 cells are farther than 30.0 um from the nearest NAND2 spare, the worst _072763_ at 30.510 um

   That plan was made from release 2.0's placement. ``make
   spare-plan-2.1`` makes release 2.1's from its own placement in the same
   way, which needs ECO 1's gates by kind, so release 2.1's stream of
   ``make signoff`` lays release 1.0 out to the router and runs ECO 1's
   plan.
3. With its own plan (39 clusters, each reaching 24 um of the placement),
   one spare flop joined a leaf 72.7 um away and the tree's largest clock
   slew on the placement estimate started at 61.0 ps, above the trim's 45
   ps limit, so the trim took back every step and kept a spread of 35.6 ps.
   A step may now leave the largest slew above the limit if it does not
   raise it; the trim then kept 21.5 ps in 17 trials. This layout gave
   SIGNOFF PASS (setup +43.2 ps, hold +14.1 ps, register skew 19.8 ps), but
   the spare check failed on one cell that hold repair had added on the
   south edge after placement::

       check_spares: FAIL: reach: 1 cells are farther than 30.0 um from the nearest DFF spare, the worst rebuffer3217 at 31.725 um

4. The plan's centres now reach 22 um of the placement, which leaves 8 um
   for the cells that repair adds (37 clusters, 813 spares). Tried first in
   a build folder of its own, the spare check passed with every kind within
   28.0 um of every cell. The trim took the register spread on the
   placement estimate from 31.3 to 25.3 ps in 14 trials, and kept the
   largest clock slew at 53.5 ps. Hold repair added 400 buffers after the
   tree, 19 after global route and 273 in the 15 ps round, which ended at
   +15.0 ps on the flow's extraction, and the flow's global route ended
   with 1 overflowed track. Built again on the new machine from the
   committed plan, the layout gave the same counts. This is release 2.1.

The frozen check first failed on release 1.5's floorplan DEF for another
reason: sign-off could not read its netlist (``Cannot add cell
\scan_si_tie because a signal with the same name was already created``),
since the tie cell for the unstitched scan inputs shares its name with its
net. Both frozen checks start from the predecessor's detailed placement,
where the chains are stitched.

Release 1.6's views, written as release 1.5's, read back in the strip's
context optimistic for hold at SS at two outputs::

    FAIL: 2 port checks out of tolerance or timed on one side only
      SS hold scan_out[10]: block 123.25, context 132.98 ps
      SS hold hreadyout: block 145.23, context 153.62 ps

Written as release 2.0's (``VIEW_INPUT_DRIVERS``: the data inputs behind
the block's own BUFx2, the outputs' early derate taken against the arcs),
the read-back passes at SS and FF: inputs within 7.8 ps, outputs
pessimistic only (up to 44.3 ps for hold at SS at ``smp_data[3]``).

Results
-------

Sign-off with ``--record`` in the tree::

    SIGNOFF PASS vrs_sampler-1.6: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS vrs_sampler-2.1: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Release 2.0
     - Release 2.1
   * - setup at SS, func (ps)
     - +25.5
     - +30.1
     - +23.1
     - +31.1
   * - hold at FF (ps)
     - +12.0
     - +11.4
     - +14.2
     - +10.1
   * - power at TT, SS (mW)
     - 51.22, 49.54
     - 51.16, 49.30
     - 51.68, 49.92
     - 51.54, 49.58
   * - static drop at TT, SS
     - 1.20%, 1.47%
     - 1.21%, 1.48%
     - 1.08%, 1.33%
     - 1.08%, 1.33%
   * - register clock skew, port skew at SS (ps)
     - 45.7, 21.0
     - 52.2, 25.0
     - 20.5, 7.9
     - 18.4, 10.4
   * - ``clk`` insertion at SS, FF (ps)
     - 293.1, 177.7
     - 313.7, 190.1
     - 288.8, 173.2
     - 305.8, 184.5
   * - placed cells, cell area (um2)
     - 50,815, 7,870.9
     - 50,414, 7,870.9
     - 51,943, 8,015.3
     - 50,398, 7,905.1
   * - SLVT share, utilization
     - 5.1%, 54.8%
     - 6.2%, 54.8%
     - 4.5%, 55.3%
     - 5.5%, 54.7%
   * - wire (um)
     - 326,356
     - 330,810
     - 283,481
     - 284,595
   * - spare finder
     - 29 of 30
     - 28 of 30
     - 29 of 30
     - 30 of 30

Own checks on both: scan shift through all 16 chains, the four-state reset
check (3 runs), Vt share, utilization, the port registers' clock arrivals
(every one within 30 ps of its clock's mean), the spare check (release
1.6: 807 spares in 38 clusters; release 2.1: 813 in 37 clusters), the floorplan and
scan check (13 of 13; release 2.1: 14 of 14), global route from scratch with no
overflowed edge, the macro tables (release 1.6: the macro pins lead the
register mean by 15.5 to 40.0 ps at FF, worst macro hold +11.4 ps;
release 2.1: 12.7 to 37.1 ps, +15.4 ps), and the view read-back at SS and
FF (inputs within 7.8 ps on release 1.6 and 7.1 ps on release 2.1, outputs
pessimistic only: up to 44.3 ps for hold at SS at ``smp_data[3]`` on
release 1.6, 46.7 ps at ``brick_ready`` on release 2.1). Each LEF equals
its predecessor's byte for byte.

Not checked here: releases 1.0 to 1.5 and 2.0 were not rebuilt, since
``make signoff`` no longer builds them; their figures stand from run 033.
The spare finder leaves delay28 and delay29 without a spare on release
1.6: other gates take the nearest delay cells that leave the 60 ps setup
reserve. Both new trees insert later than their predecessors' (release
1.6 by 20.6 ps at SS, release 2.1 by 17.0 ps), and the cause in the
tree builder was not traced. Release 2.1's hold at FF is +10.1 ps, at the
port path from ``scan_in[4]``, where the hold round had ended at +15.0 ps
on the flow's extraction; the 4.9 ps between the two was not traced.
