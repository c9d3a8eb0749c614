Run 015: ECO 1, the brick tag in the sample batch-end word
==========================================================

Release 1.1 adds the tag of the brick that a batch marched on to bits 24:17
of the sample batch-end word (interface note, Sample link). It is built as
a functional ECO on the routed database of release 1.0, which ``make``
still rebuilds from the unchanged RTL and scripts: on this machine the
rebuilt DEF, netlist and SDC equalled the release's byte for byte, and the
GDS differed only in the date stamps of its library and structure records
(7,549,094 records compared with the dates left out).

The plan
--------

``eco/rtl.patch`` widens the batch-end word from batch control to the
sample sender, which loads ``word_brick_tag`` into ``data_q[24:17]`` when it
sends the word. ``word_brick_tag`` already exists (it feeds ``TAGS[15:8]``
through the core registers) and holds the tag from the end of the drain
until the batch closes, so no register is added, as expected.

``make eco1-plan`` synthesizes the patched copy and compares it with the
routed release (``scripts/eco_plan.py``). Every net of both netlists gets a
signature from 7,168 random patterns at the registers, clock gates, macros
and input ports, which both netlists name alike. A register input whose
signature changed takes the new netlist's fan-in cone down to nets that the
layout already carries. Each such cut point is proved equal to its layout
net by an SMT solver over both cones before it is used; candidates whose
drivers lie nearest the changed registers are tried first. The plan::

    eco_plan: 8 register or macro inputs change
    eco_plan: 111 cut points proved equal, 0 signature pairs refuted
    eco_plan: figures: cells added 48, cells removed 48, nets with new or changed pins 217
    eco_plan: 48 new cells (8 AND4x1_ASAP7_75t_L, 8 INVx1_ASAP7_75t_L, 3 OA222x2_ASAP7_75t_L, 29 OA332x1_ASAP7_75t_L), 8 inputs reconnected, 48 new nets

The eight changed inputs are the D pins of ``data_q[24:17]``. Synthesis
folds the output FIFO's read select, the send condition and the reset into
four OA gates, an AND4 and an inverter a bit, so each bit's cone is
replaced whole: six new gates in, the six old ones dead. The new cones read
the FIFO entries, the G8 word, the shared selects and, once a bit, the
``word_brick_tag`` register, 65 um to the north. The goals of the 1.1
configuration were set from these figures and from the hold round of run
013 (47 buffers for 42 ends): cells added at most 100, removed at most 48,
resized 0, moved 0, and nets rerouted at most 400 (the plan's 169 nets that
stay, about 100 for the hold round and half as many again for neighbours
that the router lays anew).

The first plan
--------------

The first version of the plan paired nets by 1,024 unbiased patterns
alone. It took the batch-end select of the new cones (active only when the
sender is idle, out of reset and closing a batch) for another layout net of
the same signature. That ECO routed clean, but sign-off found the
difference::

    FAIL  equiv        5 of 6 items passed
            fail registers: 8 of 9987 registers' next states differ from the synthesised netlist: u_path.u_tx.data_q[17], ...
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist: BENCH FAIL 1452000 ps sample link: batch-end word 0000000000000110 carries brick tag 00, expected 10, ...

The patterns now come in blocks with a one in 50, 25, 75, 10, 90, 3 and 97%
of the bits, and every cut point is proved before it is used. The proof
refutes the pair that the first plan used (``_011395_`` of the new netlist
against ``_011090_``), and ``make check-bad-inputs`` holds it to a small
pair of netlists in ``tests/cases/checks``, where it must refute an OR
offered for an AND. The same
three inputs of the new cones then went to ``net1442`` in place of
``_011090_``, and the solver proved all eight D functions of the patched
layout equal to the new netlist's.

The stage
---------

``make eco1`` (``flow/eco1.tcl``) reads the routed release with its
sign-off extraction, runs the release's hold round (flow margin, missed
ends only), adds the plan's cells, reconnects the eight D pins, sweeps
what has no load left, legalizes the new cells with every cell of the
release locked, takes up the wires of every net whose pins changed or
moved, routes them incrementally, and refills. The hold round holds the
release's cells, so that it can only add buffers: an earlier try resized
and moved a scan input buffer, and the session did not apply the flow's
dont-use list until then. From the stage's log::

    worst slack max 23.18
    worst slack min 7.51
    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    worst slack min 10.09
    eco: 48 cells added, 48 cells removed
    [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, eco1_1 by 4.2 um, since no place was free nearer. Check the timing after the route.
    eco: 265 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The slacks are the flow's, with both corners in one session. The three
cells that the legalizer put over 4 um from their targets are timed below.

Paths through the new cells
---------------------------

``make eco1-paths`` times every path through the 48 new cells from the 1.1
views' extraction (``scripts/eco_paths.tcl``)::

    eco_paths: SS setup worst 294.1 ps over 8 ends, u_rst_core.sync_q[1]$_DFF_P_/QN -> u_path.u_tx.data_q[22]$_SDFF_PP0_/D
    eco_paths: SS hold worst 110.8 ps over 8 ends, u_path.u_tx.u_fifo.g_entry[7].stored[24]$_DFF_P_/QN -> u_path.u_tx.data_q[24]$_SDFF_PP0_/D
    eco_paths: SS setup from u_batch_ctrl.word_brick_tag* 638.4 ps, u_batch_ctrl.word_brick_tag[0]$_DFF_P_/QN -> u_path.u_tx.data_q[17]$_SDFF_PP0_/D
    eco_paths: FF hold worst 51.1 ps over 8 ends, u_path.u_tx.u_fifo.g_entry[7].stored[24]$_DFF_P_/QN -> u_path.u_tx.data_q[24]$_SDFF_PP0_/D
    eco_paths: FF hold from u_batch_ctrl.word_brick_tag* 77.5 ps, u_batch_ctrl.word_brick_tag[2]$_DFF_P_/QN -> u_path.u_tx.data_q[19]$_SDFF_PP0_/D

The 65 um wire from ``word_brick_tag`` leaves 638 ps at SS, so the patch
needed no buffer; the worst path through the new cells starts at the core
reset synchronizer and keeps 294 ps.

Before and after
----------------

Release 1.0 is the sign-off of its layout (``--only slack,power,ir,drc``
on the 1.0 configuration); release 1.1 is the record run of the 1.1
configuration below. Slacks are sign-off's worst per mode and corner, in
ps.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.0
     - Release 1.1
   * - cells added, removed, resized, moved
     - 
     - 96, 48, 0, 0
   * - nets rerouted
     - 
     - 333
   * - placed cells
     - 48,955
     - 49,003
   * - standard-cell area (um2)
     - 7,730.7
     - 7,734.3
   * - setup func SS / TT / FF
     - +26.9 / +306.6 / +452.8
     - +26.9 / +306.6 / +452.8
   * - hold func SS / TT / FF
     - +27.7 / +15.0 / +6.8
     - +27.7 / +16.0 / +9.3
   * - output setup func SS / TT / FF
     - +275.2 / +348.1 / +389.6
     - +275.3 / +348.8 / +388.8
   * - output hold func SS / TT / FF
     - +100.2 / +66.0 / +45.8
     - +100.2 / +66.0 / +45.8
   * - setup shift SS / TT / FF
     - +274.1 / +493.2 / +616.3
     - +274.0 / +493.2 / +616.2
   * - hold shift SS / TT / FF
     - +27.7 / +15.0 / +6.8
     - +27.7 / +16.0 / +9.3
   * - power at the workload, TT (mW)
     - 65.25
     - 65.26
   * - static drop VDD / VSS at TT
     - 2.15% / 1.87%
     - 2.15% / 1.87%
   * - router violations, DRC markers beyond the stock classes
     - 0, 0
     - 0, 0

The hold round lifted the worst hold at FF by 2.5 ps; the output and shift
figures move by under 1 ps, from the rerouted nets beside them. Sign-off
counts 333 nets rerouted where the stage took up the wires of 265: the
router laid 68 neighbours anew.

Sign-off
--------

``make signoff-1.1 SIGNOFF_ARGS="--record -j 8"`` on the tree of commit
5309af5 with ``views/1.1/`` in place (committed with this record), which
also ran our own checks: the layout checks
passed for the three SDCs, the equivalence checker found the final netlist
equivalent to the patched RTL, all 16 chains shifted clean, the four-state reset check
passed 32 of 32 cases, SLVT is 5.5% of 49,003 cells, the core is 54.1%
used, and every port register lies within 30 ps of its clock's mean
arrival (register skew 93.7 ps at SS across all 9,914 registers). From
sign-off::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  rtl          7 of 7 items passed, 523 s
    PASS  bench        15 of 15 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 80 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrs_sampler-1.1: 31 passed; not applicable: antenna, levels, record

The fault check puts release 1.0's RTL under the patched bench, which
fails at the brick-tag check as it must::

    caught by bench:run/test=workload: BENCH FAIL 1452000 ps sample link: batch-end word 0000000000000110 carries brick tag 00, expected 10

Coverage is 99.6% of lines and 97.6% of branches, and 28 of 30 and 20 of
20 mutants are caught; the two survivors are those of release 1.0. The
record run wrote the 1.1 rows of ``runs/signoff.csv``; the 1.0 rows are
unchanged.

Not checked
-----------

- The plan finds changed registers by their signatures alone. A change
  that no pattern meets would be missed; the equivalence checks (sign-off's
  and our own) would then fail, as they did on the first plan.
- The goals were written from the plan before the final stage ran, but
  after the first plan's trial; the resize bound was tightened to 0 once
  the hold round was made to hold the release's cells.
