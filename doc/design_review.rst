Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases (S) came from a later reading of the plan, and a third
(C) from a review of the changes made to the architecture since, read from
the requirements, the plan and the specification alone. A fourth set (G)
covers the 1.1 GHz grade of release 1.1 (specification, The 1.1 GHz
grade), a fifth (P) the spare cells of release 1.3, a sixth (E) the
metal-only ECO of release 1.4 (interface, Flow control levels), and a
seventh (L) the gated macro clocks of release 1.5 (specification, Macro
clock gates), an eighth (D) release 2.0, release 1.5's function laid
out for the column slot (integration notes, Release 2.0), and a ninth (B)
ECO 4, which releases 1.6 and 2.1 carry (integration notes, Releases 1.6
and 2.1). Each finding that held is listed with its failing case, its
severity, the fix now in the specification, and the testbench run or flow
run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Ray B in lane 1 is granted at step 40 while lane 0 retires. The
       grant was kept as a lane index, so G0 read ray C (moved into lane 1)
       or step 41.
     - high
     - The granted lane's fields are muxed in the grant cycle from its state
       before the update and registered into G0.
     - every run checks each sample's ray ID and step against the model
       (``workload``, ``edges``, ``stalls``)
   * - R2
     - A ray sampled only in coarse cell (0, 0, 0) crosses about 16 empty
       cells before its lane knows that step 5 was its last, so marking
       step 5 as the ray's last word would hold it past the 12-cycle limit.
     - high
     - Every ray is closed by a ray-end bit that follows its last sample.
       The latency limit applies to samples only.
     - latency assertion in the sample path in every run; ``edges`` (a ray
       whose last occupied cell is followed by 17 empty cells)
   * - R3
     - A sample at x = 15.5 needs voxel 15 for both x corners, but the
       upper corner x = 16 wraps to address 0 of the even bank.
     - high
     - On an axis whose lower corner is the last voxel the weight is 0, so
       the lerp returns the edge voxel.
     - ``edges`` (three high faces, their edges and the corner (15, 15, 7))
   * - R4
     - The DDA's crossing step comes from a reciprocal while the position
       comes from origin + k * direction, so a sampled step can lie in the
       empty neighbour, and a position past 16 wraps.
     - medium
     - The specification defines the sample set by the DDA's fixed-point
       arithmetic and saturates the position to the brick.
     - ``edges`` (exact and near-exact boundary steps, rays leaving on each
       face)
   * - R5
     - A ray of batch 1 took a free lane while brick 0 was resident, and an
       empty batch with a late brick compared its tag with the wrong brick,
       so every later batch ran one brick behind.
     - high
     - No ray or empty-batch record of batch n is taken before brick n has
       arrived; brick n + 1 loads only after the sample batch-end word of
       batch n has left.
     - ``batches`` (late brick, early brick, empty batch next to a late
       brick, tag checked)
   * - R6
     - With the ray queue's level at 124 of 128, the ready register and the
       input register let two words through ahead of the sender's four, so
       130 words met 128 entries.
     - high
     - Each level leaves room for the word sent while ready is still high,
       the input register and the four reaction words (ray queue 122, batch
       FIFO 2, brick skid buffer 3).
     - ``stalls`` (senders use the full allowance at every hold; no word
       lost)
   * - R7
     - ``rst_n`` asserted while the AHB slave waits for the core hangs
       ``hreadyout`` low or completes with OKAY.
     - medium
     - The data-phase state machine is reset by ``hresetn`` alone, and a
       core reset seen at the start of or during a core-register access ends
       it with the two-cycle ERROR response.
     - ``reset_access`` (``rst_n`` in each ``hclk`` cycle of a read and a
       write)
   * - R8
     - The sample batch-end word dropped the flags of the incoming ray and
       brick batch-end words.
     - low
     - Two summary flags (``ray_upstream``, ``brick_upstream``) carry them.
     - ``batches``
   * - R9
     - Part rejected. A 350 ps tree latency was added to the 450 ps output
       budget, but the budgets count from the mean clock arrival, so the
       latency cancels. The accepted part: the ray pins stood above the
       register files, 34 um from their registers.
     - medium
     - Link pins sit over standard-cell area only.
     - sign-off port budgets with the propagated tree; own clock tree report
   * - R10
     - Lane flops, occupancy lookups and compaction muxes fill 48% to 59%
       of a 70 um centre at 8 lanes while the rest of the core sits near
       20%.
     - high at 12 lanes
     - Region widths are set from each unit's area after the first
       synthesis; G1, the z-lerp, the FIFOs and the brick skid buffer move
       to the south band beside the centre.
     - placement density map of the trial placement
   * - R11
     - Every macro input asks 50 ps of hold and an LVT flop gives about
       35 ps at FF, so about 500 macro pins need hold buffers that the cell
       estimate lacked.
     - medium
     - RVT launch flops, the register files' write mask tied, room in the
       pin channels.
     - hold at FF after the clock tree, with the count of hold buffers
   * - R12
     - The macros' Liberty gives about 2.7 mW per clock pin at 1 GHz, above
       the 2 mW assumed.
     - medium
     - Macro clocks are gated by their enables; sign-off adds the 2 mW to
       the Liberty power, and the drop figure is an estimate.
     - sign-off power and static drop, macro power by instance
   * - S1
     - All-empty bitmap, 128 rays queued, ``smp_ready`` low for 200
       cycles. Several lanes end in one cycle, the terminator queue fills,
       and an ended lane that is refilled loses its ray end, so the batch
       never closes.
     - high
     - An ended ray keeps its lane until the terminator queue has taken its
       ID, one lane a cycle; the lane is freed only then.
     - ``backpressure`` (empty bitmap, long hold)
   * - S2
     - A reset asserted asynchronously reaches the running AHB state
       machine near an ``hclk`` edge, so some flops see it and others do
       not, giving a false OKAY or a stuck bus.
     - high
     - Both edges of each reset pass two flops of the receiving clock
       before any logic uses them; the minimum reset length counts them.
     - ``reset_access``, ``reset_core``
   * - S3
     - After ``rst_n`` alone in the middle of batch 5, the scheduler sends
       the rest of batch 5 while the brick cache sends brick 6, and every
       later batch is paired off by one.
     - high
     - ``rst_n`` is the cluster reset: the senders restart from a batch's
       first word and the MLP engine drops its open batch. The minimum
       length covers the senders' four reaction words.
     - ``reset_core``, ``reset_both``
   * - S4
     - Rays of about 4.8 samples each plus a separate terminator word on a
       one-word-a-cycle link give 4.8 / 5.8 = 0.83 samples per busy cycle.
     - high
     - The ray end rides in spare bits of a sample word; a word with the
       ray end alone goes out only when no sample is issued.
     - ``workload`` (``FIGURE samples_per_cycle``)
   * - S5
     - The first synthesis holds 10,190 ``clk`` flops, while fifteen
       ``clk`` chains of at most 600 flops hold 9,000, and the scan ports
       are fixed at sixteen.
     - medium
     - The chain limit is raised to 700 flops. Cutting 1,200 flops from the
       ray setup pipeline was set aside, since it changes the unit that
       sets the clock.
     - floorplan and scan check in CI (``make rel16-check-floorplan``); scan
       shift simulation of the routed netlist
   * - C1
     - The pipeline is full and issuing when ``smp_ready`` falls for exactly
       six cycles. The output stalls in the grant and issue cycles of a new
       sample, so with a FIFO deeper than the issue rule assumes the sample
       leaves 13 cycles after issue.
     - medium
     - The FIFO depth (10) is now part of the rule and of its bound: at that
       depth at most nine words lie ahead of a new sample and the four-word
       rule stalls the output for at most two cycles, which gives 12. The
       four-word rule is written for a registered ``smp_ready``.
     - ``backpressure`` (36 holds each of 3 to 8 cycles on a busy gather;
       the RTL's latency assertion holds)
   * - C2
     - With the reset taken through two flops, a core-register read that
       waits when ``hresetn`` falls keeps ``hreadyout`` low, and an address
       phase can still be taken, for up to three ``hclk`` edges. The
       interface promised the reset values for as long as ``hresetn`` is low.
     - medium
     - The interface gives the reset values from the third ``hclk`` edge and
       asks for the AHB master to be reset by the same ``hresetn``. An
       asynchronous reset on the three output flops was not taken, because
       the scan flops have none.
     - ``reset_fabric``, ``reset_access``
   * - C3
     - The shift time was quoted as 70 us per pattern at 10 MHz, where shift
       runs at 100 MHz.
     - low
     - Corrected to 7 us at 100 MHz.
     - document only
   * - C4
     - Draining was described as lanes, terminator queue and G0 to G9 empty,
       which leaves out the ray setup: the last ray of a batch could come out
       of the setup after the batch-end word.
     - low
     - The text names ``march_idle`` (which the RTL uses, ray setup
       included) and ``path_idle``.
     - ``batches``, ``workload``
   * - C5
     - A core-register write cut off by ``hresetn`` alone had no defined
       outcome, although the core may already have done it.
     - low
     - The interface says that a write that has crossed takes effect and one
       that has not does not, and that the master must read the register
       again.
     - ``reset_fabric`` (accepts either outcome)
   * - G1
     - At 0.909 ns the 1.0 GHz layout of release 1.1 misses in six classes:
       reciprocal divider -64.1 ps, ray setup products -58.0, x and y lerps
       -57.2, lane loop and compaction -55.6, z lerp -55.1, gather address
       -35.2. The field pipeline keeps +6.6 ps. Each is 17 to 26 cells deep
       with 1% of wire delay or less.
     - high
     - The grade is a second layout of the same RTL: synthesis to 0.909 ns,
       Vt by slack, sizing and the repair's rebuilt cones, with the unit
       regions kept. No RTL change.
     - run 017 (before), run 018 (each class's worst path after: +22.7 to
       +58.0 ps, field pipeline +108.8 ps), sign-off slack in runs 019
       and 020
   * - G2
     - The lane loop carries each lane's state through the compaction mux
       and the DDA step back into the lane registers, so a clock offset
       that helps one capture hurts the next launch; skew can't close it.
     - high
     - Closed by cell choice, sizing and placement (worst path 26 cells, 9
       of them SLVT). A two-cycle DDA step, the only RTL fallback, would be
       an architecture change and was not needed.
     - run 018 (lane loop +33.6 ps at SS, with the skew on its worst path);
       sign-off slack, runs 019 and 020
   * - G3
     - At 2.2 mW per macro the grade's static drop rose to 2.21% at TT and
       2.71% at SS (first layout), over the block's share of 2.15% and
       2.48% that leaves the chip 0.85% and 0.52%. Both queue register
       files drew their current through one M5 strap of each net.
     - high
     - The grade's grid gives each register file M5 straps at a fifth of
       the core pitch, tied to its M4 pins and to the M6 and M8 straps, with
       no halo. The chip's shares stay as in the integration notes.
     - sign-off ir at TT and at SS (``-D power_corner=SS``), runs 018 and
       019
   * - G4
     - A class that can't be closed in the implementation would leave the
       grade unreleased, and a single sign-off run over all releases would
       then fail the released ones too.
     - medium
     - The grade has its own sign-off configuration and runs as a step of
       its own in ``make signoff``; an open class stays in
       ``signoff/pending`` with its best figure, the grade gives SIGNOFF
       OPEN without the release bars, and 1.0 and 1.1 keep passing. No
       class stayed open, so this route was not taken.
     - not exercised; run 020 passes all three with the release bars
   * - G5
     - The locked files now include the ECO patches and the grade's limits,
       so a checkout of an earlier release commit fails the lock check
       unless they are copied in.
     - medium
     - The README names each release by its commit and gives the commands
       that rebuild it, with the locked files copied in as for any
       checkout.
     - lock check on checkouts of 4f71180 and 08eb084, with and without the
       locked files (README, Releases); run 020 rebuilds 1.0 and 1.1 byte
       for byte from the grade's commit
   * - P1
     - A spare or tie cell is a new cell to ``[frozen]``: under ``logic`` it
       is a cell that the netlist did not have, and a spare flop is a new
       register and a new sink under ``clock_tree``, so the frozen check
       of release 1.1's layout fails on every spare.
     - high
     - The spares and tie cells share the prefix ``spare_``, which no cell
       of release 1.1 has, and ``except`` names that prefix alone, with
       its reason. The goals bound what the prefix may add: 1,614 cells,
       nothing removed, resized or moved, and 1,238 nets rerouted (880 were).
     - sign-off frozen and goals (run 022); the spare check's start check
       (no ``spare_`` cell in release 1.1)
   * - P2
     - A spare flop with its clock pin tied is an unclocked register, which
       sign-off's ``constrained`` check fails; one that a metal change joins
       to the tree later gets a leaf stub that no buffer drives. On the
       first layout, 17 of the 29 nets that clocked spare flops also fed
       clock gates, so those flops arrived up to 60 ps before their
       neighbours (clock skew 118.9 ps against 20.6 ps).
     - high
     - Each spare flop hangs on an ungated ``clk`` leaf that drives flops
       alone, at most three spare flops a leaf, with its data inputs tied.
       The spare check fails a clock net that is gated, comes from another
       port or also feeds a clock gate, a buffer or a macro. Clock skew is
       25.8 ps (1.1: 20.6 ps) and the worst clock-pin slew 42.3 ps at a
       spare flop, within 60 ps.
     - sign-off constrained and clocks, spare check, ``make spare-leaves``
       (run 022, first layout rejected); a probe that kept the flops off
       the port registers' leaves took the slew to 56.3 ps (run 024, not
       kept)
   * - P3
     - Spare scan flops that are in no chain and whose SE is tied break the
       floorplan and scan target check: every scan flop must be in one
       chain and reached by ``scan_en``.
     - medium
     - The check takes the spare list as its exemption for chain members,
       the scan-enable reach and chain balance, and fails if a spare is in a
       chain or reached by ``scan_en``. It runs on release 1.3's final
       layout and chain list. The integration notes give the stitch rule.
     - ``make spares-floorplan`` (fails without the list: 38 scan flops in
       no chain)
   * - P4
     - ``dont_touch`` makes the supply connection skip a cell with only a
       warning, so a spare flagged before ``global_connect`` has no
       supplies; and a later ECO that keeps the flag cannot use the spare.
     - medium
     - The stage connects the supplies, then sets ``dont_touch`` on the
       spares and tie nets as the last edit before the database is
       written. The integration notes say that a metal-only ECO clears it
       on each spare and tie net that it uses.
     - sign-off lvs and grid (every spare on the supplies), run 022
   * - P5
     - Sizing the spares on ECO 1's 48 gates and 48 hold buffers would size
       the gates on a patch that synthesis never gives in spare kinds, and
       count the release's hold round, spread over 42 endpoints, as part of
       a patch.
     - medium
     - The patch alone is synthesised again to the spare kinds (90 gates:
       48 OAI22, 42 OR2); the block holds twice that and the sender's three
       clusters one. The delay cells follow release 1.1's hold profile at
       FF: one for every two of the 101 endpoints under 11 ps, at the
       nearest cluster.
     - ``make spare-plan``; spare finder on ECO 1's gates (run 022)
   * - P6
     - Release 1.1's drop is 2.145% at TT against the block's share of
       2.15%, at a point between the register files, where the 30 um rule
       puts a cluster. Any added current there can take the drop over.
     - high
     - The spare gates are held by their ties and never switch, so they add
       leakage alone. The second layout's spare flops hung on two leaves
       whose buffers stand 7 um from the worst spot, and took the drop to
       2.160% at TT. No spare flop's leaf buffer now lies within 15 um of
       it: 2.146% at TT and 2.478% at SS (1.1: 2.145% and 2.477%).
     - sign-off ir at TT and at SS (``-D power_corner=SS``), run 022
   * - E1
     - The chip's register stage on each north link makes a four-word
       sender put six words on the block's pins after ``ready`` falls.
       Counted as the interface counts, the batch FIFO (eight places, no
       input-register place) must take the word that arrives while
       ``ready`` is high, the one after it and six more, so its level is 0.
       A level of 1 lets a ninth record arrive, which is dropped and sets
       the overflow flag.
     - high
     - The record level is 0: ``ray_ready`` rises only while no batch
       record is held. A record leaves when its batch closes, and the next
       batch's rays then arrive while the next brick loads, so the level
       costs no throughput.
     - ``levels`` (8 records taken behind the stages, 6 without them);
       fault ``batch_fifo_level_1``; workload 17,411 cycles against 17,371
       in release 1.3 (run 025)
   * - E2
     - The skid buffer has no bypass, so a brick that streams a word a
       cycle while the loader takes one holds two words, one in the input
       register and one in the buffer. A plain level of 1 drops
       ``brick_ready`` in every such stream: a brick then loads in at least
       800 cycles instead of 515, and the workload takes 20,786 cycles
       (+19.7%) while samples per busy cycle stay at 1.0.
     - high
     - The level counts the words held after the loader's pop of the same
       cycle, which has left for the banks. The stream then holds one word
       and keeps ``ready`` high, and the room derivation is unchanged,
       since no word leaves after the cycle that meets the level.
     - workload's brick load time (515 cycles at least) and the
       ``bench_cycles`` goal; the plain level, run on the bench as a probe
       (run 025); fault ``skid_buffer_level_2``
   * - E3
     - A sender that reacts in six words with no loop delay streams faster
       than the chip's loop, so a bench built that way tests neither the
       delayed fall of ``ready`` that the sender sees nor the two words on
       their way.
     - medium
     - The bench puts one register stage each way between each sender and
       the block, in every test. The ``levels`` test fills each of the
       three stores in turn behind the stages and again without them, and
       checks that no overflow flag rises, no word is lost and every batch
       pairs with its brick.
     - ``levels``; faults ``release_1_1_rtl`` (the ray queue overflows),
       ``ray_queue_level_121``, ``batch_fifo_level_1`` and
       ``skid_buffer_level_2``, each failing the bench at the overflow check
   * - E4
     - On a routed database the router lays neighbours and clock trunks
       again and stops at the old guides below the top layer, so a metal
       change routed there moves wires that it does not own and can reach
       any layer.
     - high
     - The changed nets are routed in a scratch session from the patched
       DEF, where every other net is special wiring with its segments,
       vias and patches. Five nets that the patch reads run above M4: they
       keep their wires, and a branch joins them from one of their own
       segments. The wiring is spliced into the patched DEF, and a rule
       check of the final layout around every changed net must find no
       marker. ``nets_rerouted`` is bounded by the plan's exact count, with
       nothing for neighbours.
     - sign-off frozen (``nets_rerouted`` 170, layers M5 to M9 and V4 to V9
       unchanged) and routing; ``make eco2-masks`` (V1 to V3 and M2 to M4
       changed); the first layout, whose held shapes lacked the routing patches
       and vias, failed sign-off's routing check on 10 markers, which the
       final rule check also finds (run 025)
   * - E5
     - Sign-off's timing check accepts any hold of zero or more, while the
       spare flops of release 1.3 left +6.7 ps at FF, and flat timing at a
       top costs a block 4 to 6 ps.
     - medium
     - Every endpoint below +9.3 ps at FF in release 1.3's sign-off gets a
       spare delay cell on its data input (30 endpoints, all in functional
       mode), and a goal holds ``hold_slack_ns`` at 0.0093 or more.
     - sign-off goals (``hold_slack_ns``); ``make eco2-slack`` (setup at SS
       and hold at FF on each changed path, run 025)
   * - L1
     - The design's clock gate wrapper holds an ICGx1, which drives the
       25 fF macro clock pin with an edge of about 290 ps at SS, beyond
       the 227 ps that the macro's tables cover, and adds about 72 ps at
       FF, where the macros meet their 50 ps of hold only because their
       clocks lead the registers.
     - high
     - The macros take ``vrs_macro_clock_gate``, an ICGx5, which stands
       beside the clock pin in the pin channel and takes the place of the
       macro clock buffer on the net that feeds the nearest leaf buffer.
       Each gate climbs at most two levels for hold, and the climb counts
       its delay.
     - ``make macros-1.5`` (runs 028 and 029): worst macro clock slew
       54.8 ps at SS, 37.3 at TT, 28.2 at FF; worst hold at the macro pins
       +12.1 ps at FF (1.4: +11.8); sign-off electrical and slack
   * - L2
     - A bounded climb or a gate in the shared clock-tree stages would move
       the macro taps of releases 1.0 to 1.4, and of the 1.1 GHz grade,
       which takes the 1.0 GHz part's settings.
     - high
     - Release 1.5 has its own settings file (``flow/config_1_5.mk``),
       clock-tree stages and hold round, and the shared stages, settings
       and their stamps are unchanged.
     - ``make signoff`` from a clean checkout (run 029): every earlier
       release's final DEF equal to the released one
   * - L3
     - Spares placed after routing, with no hold repair after them, took a
       port register's hold from +13.0 to +6.7 ps in release 1.3; and a
       new layout at the flow's margin signs off near +6.8 ps, since the
       flow counts the port budgets from a register chosen on the
       placement estimate.
     - high
     - The spares go in before the tree, with their flops as sinks of the
       register tree, and a hold round on the routed layout reads the
       constraints again on the extraction and raises every end to 12 ps.
       A goal holds ``hold_slack_ns`` at 0.0093 or more.
     - sign-off slack and goals (+12.0 ps at FF, run 028); the first
       layout, with a 15 ps margin in the flow and no round, left +5.7 ps
   * - L4
     - A gate whose enable is a cycle late stops the macro clock on the
       edge where the macro first samples its enable high, and the bench
       may not reach inside the design to see it; on the flat netlist only
       the samples show it.
     - high
     - Each macro wrapper asserts at every falling edge that its gated
       clock is high when the macro sampled its enable high on the rising
       edge before (``mem_clock_open``, ``read_clock_open``,
       ``write_clock_open``), beside the bank's read-and-write assertion.
     - ``workload`` and the other bench runs on the RTL; the faults
       ``bank_gate_enable_late`` and ``regfile_read_gate_enable_late``
       fail the workload (sign-off faults, 2 of 2)
   * - L5
     - The spare flops must sit on ungated leaves of registers, and the
       macro taps must climb only ungated nets, or a metal change inherits
       a gated clock or a leaf with no register.
     - medium
     - After the tree, a spare flop on a leaf that also clocks a gate, or
       only spares, moves to the nearest leaf of registers, and a leaf left
       empty goes; a gate climbs only nets that come from the port ungated.
       Release 1.5 gates no register, so every other leaf stays ungated.
     - ``make signoff-1.5``: the spare check (38 spare flops on register
       leaves, 4 moved 35 to 48 um, run 028) and the clock tree stage's log
   * - D1
     - The flow's own global route at its 25% layer adjustment ended with
       108 overflowed tracks in release 1.5, while the scratch route at 0%
       showed none, so detailed routing could start on a congested layout
       that no check flagged.
     - medium
     - The flow's figure is read and printed beside the scratch route for
       release 2.0, and the arrangement was chosen at global route. Probes
       on release 1.5's flow named the abstract's pins, lane cells in an
       inner bank's pin channel and the scan restitch as its causes.
     - ``make rel20-release-2.0-checks``: 1 overflowed track at 25%, 0
       edges from scratch at 0% (run 030)
   * - D2
     - A macro turned MX or R180 puts its pins on the same side as R0 or MY
       but breaks the routing stage's M5 closure over a register file's pin
       column, which assumes R0 or MY.
     - medium
     - The floorplan check's column mode fails any macro that stands other
       than R0 or MY, and holds the mirrored pairs row by row.
     - ``make rel21-check-bad-floorplans`` in CI: a register file turned
       R180 fails at the macro orientation step
   * - D3
     - The column slot's die carries about a third of the strip's M9
       straps, and the 3% of drop on each rail is the chip's whole
       allowance, of which the block takes 2.15% at TT and 2.48% at SS.
     - medium
     - M8 and M9 keep the part's widths, pitches and offsets, so every
       cell lies as near an M9 strap as in the strip, and a goal holds
       ``ir_drop_pct`` at 2.15 or less.
     - sign-off goals and ir at TT (1.08%); ``make rel20-release-2.0-power-ss``
       at SS (1.33%)
   * - D4
     - Release 1.5's register skew was 45.7 ps, and a fix that takes away
       the macro clocks' lead would put hold buffers on some 500 macro
       inputs in the pin channels.
     - high
     - The tree builder balances the registers to 15 ps, and each macro's
       gates hang on a buffer beside the tree net that they tap, which
       keeps the lead that the climb buys (30 to 55 ps at SS). A trim then
       sizes the leaf buffers at both ends of the register spread, and
       never the gates or their buffers.
     - sign-off ``clock_skew_ns``: 29.3 ps on the first layout (run 030),
       20.5 ps with the leaf buffer trim after the gates' hookup (run 032),
       against release 1.4's 25.8 ps; ``make macros-2.0`` (macro clock
       offsets and hold at the macro pins)
   * - D5
     - The spares go in before the tree, but the delay-cell spares belong
       beside the hold endpoints at FF, which only a routed layout gives;
       a plan made from the release's own layout would need a second
       layout on every clean rebuild.
     - medium
     - A trial layout gives the profile, which is committed with the
       build that made it (``make hold-profile-2.0``); the plan is made
       from the release's placement and that profile and compared with the
       committed plan before the layout.
     - ``make spare-plan-2.0`` in ``make signoff-2.0`` (run 030, and run
       031 from a clean checkout)
   * - B1
     - A brick word with ``eob`` = 1 and ``eop`` = 0 (voxel word 433 of
       brick 1) ended the brick in releases 1.0 to 1.5 and 2.0: the sample
       batch-end word left early with that word's bits as brick tag and
       flags, the rest of the brick was never written, and every later
       batch paired with the wrong brick.
     - high
     - ECO 4 decodes the batch end as ``eop`` and ``eob`` together in the
       input stage and carries such a word through the skid buffer as a
       packet word that raises the framing flag.
     - ``brick_eob`` (occupancy words 0 and 1, voxel words 0, 433 and
       510, word 513 without ``eop``, after a correct and after an early
       ``eop``); the fault ``brick_end_on_eob_alone`` fails it
   * - B2
     - With ECO 4's netlist, release 2.0's pin stage, which lets the
       placer choose each pin within its band, moved 264 pins and the
       order of two on the south edge (run 034).
     - medium
     - Release 2.1 takes every signal pin from release 2.0's abstract
       (``flow/config_2_1.mk``).
     - sign-off ``frozen`` against release 2.0's placement and ``rebuilt``
       against ``views/2.0/vrs_sampler.lef``
   * - B3
     - Release 2.0's spare plan, made from release 2.0's placement, left 32
       cells of release 2.1's layout up to 31.9 um from the nearest BUF
       spare, beyond the 30 um reach.
     - medium
     - Release 2.1 has a plan of its own, made as release 2.0's from its
       own placement (``make spare-plan-2.1``), whose centres reach 22 um
       of the placement, so that the buffers that repair adds later stay
       within reach (at 24 um one lay 31.7 um from the nearest DFF spare).
     - the spare check in ``make signoff-2.1`` (run 034)
   * - B4
     - A spare flop joined from 72.7 um away set the largest register
       clock slew at 61.0 ps before the trim, above its 45 ps limit, so the
       trim took back every step and left a spread of 35.6 ps.
     - medium
     - A step is kept while the largest slew stays within the limit or no
       larger than before.
     - sign-off ``clock_skew_ns`` on release 2.1 (run 034)
