Hinojosa-VRS specification
==========================

Hinojosa-VRS is the ray-marching volume sampler of one render cluster. Ray
descriptors arrive from the ray scheduler on the north edge, march through a
resident brick of voxel features, and leave as interpolated samples for the
MLP engine on the south edge. The block is flat, in ASAP7, and closes at
1.0 GHz at SS (0.63 V, 100 C) with 5% OCV. It holds about 50,000 placed
standard cells (estimate) and ten SRAM macros. The ports, link formats,
registers and resets are in the interface note; this document gives the
units, the arithmetic, the pipeline, the clocks and the floorplan. The
Python reference model in ``model/`` follows this document bit for bit.

Data flow
---------

A descriptor enters the ray receiver, waits in the ray queue, and is set up
(reciprocals and first boundary steps) on its way into a free lane. Each of
the ``LANES`` lanes runs a 3D DDA over the coarse occupancy grid. A lane in
an empty coarse cell moves on by one cell a cycle. A lane in an occupied
cell asks the gather for each integer step inside the cell. The gather
grants one lane a cycle, computes the sample position, reads the eight
corners from eight banks and interpolates. The result leaves on the sample
link.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ray receiver
     - input register, framing, batch parity, batch-end decode, ``ray_ready``
     - clk
   * - ray queue
     - two ``fakeregfile_128x64`` (128 entries of 128 bits), pointers
     - clk
   * - batch FIFO
     - eight batch records (tag, flags, ray count)
     - clk
   * - batch control
     - pairs ray batches with bricks, launches rays, closes batches
     - clk
   * - ray setup
     - reciprocal of each direction component, start cell, first boundary steps
     - clk
   * - lanes and compaction
     - ``LANES`` DDA lanes, stable packing to low lanes, one refill a cycle
     - clk
   * - occupancy
     - 256-bit bitmap in flops
     - clk
   * - gather
     - lane arbiter, terminator queue, G0 register, position, bank addresses
     - clk
   * - brick store
     - eight ``fakeram7_256x32`` banks in two groups, brick receiver, skid buffer, loader
     - clk
   * - interpolator
     - 28 lerps (7 per channel), saturation to INT8
     - clk
   * - sample sender
     - output FIFO, sample framing, batch-end word, batch parity, four-word rule
     - clk
   * - fabric port
     - AHB-Lite slave, fabric registers, interrupt
     - hclk
   * - core registers
     - control, status, sticky errors, tags, counters and snapshots
     - clk
   * - crossings
     - register request and answer handshake, status synchronizers
     - both

The lane count is the parameter ``LANES`` of ``vrs_sampler``. It was
planned at 8 and accepted from 6 to 12, to be set so that the placed count
comes nearest 50,000. With the flow of the RTL freeze, 8 lanes placed 51,069
cells and 7 lanes 48,955, so ``LANES`` is 7. The throughput holds there
(run 005 and the testbench's workload run).

Ray setup
---------

All values are integers; ``>>`` is an arithmetic shift and ``&`` a bitwise
AND. Per axis a (x, y, z), with origin ``o`` (Q4.12) and direction ``d``
(signed Q3.12) taken from the descriptor:

- start position ``p0 = o + k0 * d`` (signed, exact)
- start cell ``c = p0 >> 13``; a coarse cell is 2 voxels, 8192 in Q.12
- step direction ``s = +1`` when ``d > 0``, ``-1`` when ``d < 0``, 0 when
  ``d = 0``
- ``TMAX = 2^21 - 1``; step times are unsigned Q13.8 steps, saturated to TMAX
- ``tdelta = TMAX`` when ``d = 0``, else ``min(floor(2^21 / |d|), TMAX)``
  (the steps that cross one coarse cell)
- ``r = p0 & 8191``; ``dist = 8192 - r`` when ``d > 0``, ``r + 1`` when
  ``d < 0``
- ``tmax = TMAX`` when ``d = 0``, else
  ``min(k0 * 256 + ((dist * tdelta) >> 13), TMAX)``

A ray with ``k0 > k1``, or whose start cell lies outside the grid
(cx or cy outside 0 to 7, cz outside 0 to 3), takes no lane cycle for
sampling: it ends at once and is closed with no sample. The reciprocal is
computed by a pipelined restoring divider in the ray setup, so the lanes
never divide.

DDA
---

A lane holds the cell ``c``, ``tmax``, ``tdelta`` and ``s`` of each axis, the
current step ``k`` (14 bits, starts at ``k0``), the last step ``k1``, and the
origin, direction and ray ID for the gather. In each cycle:

1. The ray ends when ``k > k1`` or the cell lies outside the grid.
2. The exit axis m is the axis with the smallest ``tmax``; on a tie x goes
   before y, and y before z. Let ``tm = tmax[m]``.
3. The step lies in the cell when ``k * 256 < tm``.
4. When the cell is occupied and the step lies in it, the lane requests a
   sample of step k. When granted, ``k`` becomes ``k + 1``, and if
   ``(k + 1) * 256 >= tm`` the lane also crosses (below) in the same cycle.
   When not granted, nothing changes.
5. Otherwise the lane crosses: ``c[m] += s[m]``,
   ``tmax[m] = min(tm + tdelta[m], TMAX)``, and
   ``k = max(k, (tm + 255) >> 8)``.

The sample set of a ray is exactly the steps granted in step 4. The samples
of one ray are issued in increasing step order.

Sample arithmetic
-----------------

Position at step k, per axis: ``p = o + k * d`` (signed, exact), saturated to
``0 .. 65535`` for x and y and ``0 .. 32767`` for z. The integer corner is
``i = p >> 12`` and the weight ``w = (p >> 4) & 255``. On an axis whose lower
corner is the last voxel (x or y = 15, z = 7) the weight is forced to 0, so
the result is the edge voxel exactly.

Near a coarse boundary the position can lie in the neighbouring coarse cell
of the one that the DDA sampled. The DDA decides which steps are sampled and
the position decides the corners and weights. This is intended.

The brick is 16 x 16 x 8 voxels. Bank ``b = x[0] + 2 y[0] + 4 z[0]`` holds the
voxels of one parity class at address ``x[3:1] + 8 y[3:1] + 64 z[2:1]``. The
eight corners ``(i_x + a, i_y + b, i_z + c)``, a, b, c in {0, 1}, therefore fall
in eight different banks. Where an upper corner lies outside the brick its
bank is read at the wrapped address and the value is not used, since its
weight is 0.

For each channel, with v(a, b, c) the signed INT8 corner values and
``lerp(u, v, w) = u + ((w * (v - u) + 128) >> 8)``:

- four x-lerps: ``e(b, c) = lerp(v(0, b, c), v(1, b, c), w_x)``
- two y-lerps: ``f(c) = lerp(e(0, c), e(1, c), w_y)``
- one z-lerp: ``g = lerp(f(0), f(1), w_z)``
- the feature is ``g`` saturated to -128 .. 127.

Each lerp of two INT8 values with ``w <= 255`` stays within INT8, so every
intermediate value is held in 8 bits and the saturation never changes the
result. The RTL has no saturation logic for that reason.

Gather pipeline
---------------

Stage numbers count cycles after the grant is registered (issue).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - grant cycle
     - arbiter picks the lowest requesting lane; its fields are muxed from its
       state before the update
   * - G0
     - granted fields registered (origin, direction, step, ray ID), with a
       ray-end entry from the terminator queue
   * - G1
     - origin + step * direction per axis, reduced to two carry-save vectors
   * - G2
     - carry-propagate add, saturation, integer and 8-bit weight, face rule,
       eight bank addresses and the corner swap selects, registered beside
       each bank group
   * - G3
     - SRAM read (218 ps access)
   * - G4
     - read data registered beside its bank group
   * - G5
     - corner swap in x and y, two x-lerps per channel in each group
   * - G6
     - one y-lerp per channel in each group
   * - G7
     - z-lerp per channel at the centre, after the swap in z
   * - G8
     - sample word
   * - G9
     - output register, ``smp_valid``

A sample reaches the south port 10 cycles after issue when the output FIFO
is empty, since the FIFO is bypassed then. The latency limit is 12 cycles
from issue for every sample issued while the MLP engine keeps
``smp_ready`` high until the sample has left.

Issue rule. The output FIFO holds 10 words, enough for every word in G0
to G8 and the word being issued if the link holds from now on. A grant, or
a ray-end entry alone, is loaded into G0 only when the words in G1 to G8
and the FIFO, plus two, less a word that leaves in this cycle, come to at
most 10, and the FIFO holds at most one word. G0 is always counted as full,
so the rule reads only the sample path's own registers. At this depth the
room condition leaves at most nine words ahead of a new sample, and the
four-word rule can stall the output for two cycles after a hold, so a sample
leaves at most 12 cycles after issue. With a deeper FIFO the one-word
condition alone would not keep the limit, since the output can still stall
in the grant and issue cycles; the depth is part of the bound.

Ray ends. A lane whose ray ends keeps the ray until the terminator queue
accepts its ID, one lane a cycle, lowest lane first. Only then is the lane
freed. Every load of G0 takes the oldest terminator queue entry with it, so
the ray-end bit rides on a sample word. When no lane is granted and the
terminator queue holds an entry, G0 is loaded with the ray end alone. A ray
end enters G0 after the last grant of its ray, so it leaves after the ray's
last sample.

Compaction. Live lanes are kept in the low lanes in age order. Only the
lane whose ray end the terminator queue takes is freed in a cycle, so each
lane either holds or takes the state of the lane above: one 2:1 mux level.
A new ray enters the top lane whenever a lane is free and moves down one lane
a cycle through free lanes. The flags that free a lane are registered, so
only the compaction mux and its wires sit in the lane loop. The registered
free and take flags move down with the lane state, so a flag always belongs
to the ray that it was computed for.

Lane state. The exit axis, the exit step and the decision flags for the next
cycle are computed a cycle ahead and registered. The occupancy bit of the
cell that a lane will enter is then read with one 256:1 lookup per lane from
the registered exit axis, so no lookup sits after the DDA decision.

Throughput
----------

The block must deliver at least 0.9 samples per busy cycle on the sustained
workload, where a busy cycle is one in which some lane holds a step to sample
in an occupied cell. Under the issue rule a busy cycle issues a sample
unless the sample link holds, and ray ends ride on sample words, so the
figure falls below 1 only after holds of the sample link.

The reference model's cycle estimate (``model/throughput.py``) on the
workload case (12 batches of 256 rays over scenes at about 30% coarse
occupancy, ``smp_ready`` always high):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Samples per busy cycle
     - Lane occupancy
     - Run length (cycles)
   * - 6
     - 1.000
     - 0.980
     - 17,119
   * - 8
     - 1.000
     - 0.968
     - 17,066
   * - 12
     - 1.000
     - 0.946
     - 17,064

The estimate assumes an 8-cycle ray setup, a 4-entry terminator queue and a
deep enough output FIFO. The testbench measures the figure on the RTL.

Batch control
-------------

The batch control keeps the pairing rules of the interface note (Batch
order). Its states are: wait for a brick, marching, draining, closing.

- A new batch starts when ``CTRL.enable`` is 1 (the value taken at the start
  of the batch), a brick is resident and either a descriptor or a batch
  record is waiting.
- While marching, descriptors are launched into the ray setup until the
  batch's record has arrived and its ray count has been launched.
- Draining waits until the marching core is idle (ray setup, lanes,
  terminator queue and G0 empty, ``march_idle``) and the sample path is
  idle (G1 to G9 and the output FIFO empty, ``path_idle``).
- Closing hands the batch-end word (ray tag, flags of the ray batch and of
  the brick, parity) to the sample sender, and frees the brick when it has
  left. The tag check runs here, when ``CTRL.tag_check`` was 1 at batch start.
  From release 1.1 the word also carries the brick's tag, which batch
  control already holds for ``TAGS``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Use
   * - ray queue
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - descriptor bits 63:0 and 127:64; ``rclk`` and ``wclk`` on ``clk``
   * - brick banks
     - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.00
     - one parity class each, banks 0 to 3 in group W, 4 to 7 in group E

Both macros have one typical Liberty view and pins on M4 along one edge. We
derate them by 10% and mark every figure that rests on them as an estimate.
Each macro sits behind an RTL wrapper (``vrs_regfile``, ``vrs_ram_bank``)
with our own simulation model of the macro, because the kit's models have
the wrong ports or an OR-ing write. The register files' write mask is tied
high. The macro clocks are gated inside the macro by its enables.

Clocks, resets and test
-----------------------

- ``clk`` drives every core register and all ten macros. ``hclk`` drives
  the AHB slave and the fabric registers. The two meet only in the
  crossings, through two-flop synchronizers behind the ``vrs_sync2``
  wrapper.
- Register request and answer use a toggle handshake: the request toggle
  and the answer toggle each cross through ``vrs_sync2``, and the address,
  write data and read data are held stable while their toggle is in flight
  (qualified crossings).
- The seven error flags cross to ``hclk`` unmasked through ``vrs_sync2``,
  and ``IRQ_MASK`` is applied to them on ``hclk`` to form ``irq``. The
  batch-done event crosses as a toggle.
- Resets pass through ``vrs_reset_sync`` (two flops, both edges) and are used
  synchronously. In scan mode the synchronizer is bypassed.
- Full scan with mux-D flops (ASAP7 ``SDFH*``), inserted after the
  floorplan and stitched by location after global placement. Chains 0 to 14
  on ``clk``, chain 15 on ``hclk``, at most 700 flops each. Synchronizer
  flops are named ``sync_q`` and stay out of the chains.
- Chains are stitched by location after global placement and ordered again
  by clock-tree leaf after the tree is built, so that most scan links join
  flops on one leaf and need no hold buffer (run 002).
- The first synthesis holds 10,190 ``clk`` flops, of which the ray setup
  pipeline carries 2,510 and the lanes 2,336. Fifteen chains of 600 hold
  only 9,000, and the port count is fixed, so the chain limit is 700 (7 us
  of shift per pattern at 100 MHz).
- Clock gates are ``ICGx*_ASAP7_75t_L`` behind the ``vrs_clock_gate``
  wrapper, with the test enable on ``scan_en``. Register groups of 16 or
  more flops with a shared load enable are gated.

Unit interfaces
---------------

Every core module takes ``clk`` and ``rst_n`` (the synchronized core
reset, active low, used synchronously); the fabric modules take ``hclk`` and
``hresetn`` in the same way. Modules with clock gates also take ``scan_en``.

.. list-table:: ``vrs_march`` (setup, lanes, compaction, occupancy, arbiter, terminator queue, G0)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``launch_valid``, ``launch_desc[127:0]``
     - in
     - a descriptor of the current batch is offered
   * - ``launch_take``
     - out
     - the descriptor is taken into the ray setup this cycle
   * - ``occ_we[1:0]``, ``occ_wdata[127:0]``
     - in
     - write bitmap half 0 (bits 127:0) or 1 (bits 255:128)
   * - ``issue_allow``
     - in
     - G0 may be loaded this cycle
   * - ``g0_sample``, ``g0_end``
     - out
     - G0 holds a sample, a ray end, or both
   * - ``g0_origin[47:0]``, ``g0_dir[47:0]``, ``g0_step[11:0]``, ``g0_ray[7:0]``
     - out
     - sample fields
   * - ``g0_end_ray[7:0]``
     - out
     - ID of the ray that ends
   * - ``march_idle``
     - out
     - ray setup, lanes, terminator queue and G0 are empty
   * - ``stat_busy``, ``stat_active``, ``stat_live[3:0]``, ``stat_sample``
     - out
     - counter events of this cycle

.. list-table:: ``vrs_sample_path`` (G1 to G9, banks, interpolator, sample sender)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - G0 fields of ``vrs_march``
     - in
     - as above
   * - ``issue_allow``
     - out
     - as above
   * - ``bank_we``, ``bank_zpar``, ``bank_addr[7:0]``, ``bank_wdata[127:0]``
     - in
     - write one voxel word into the four banks of z parity ``bank_zpar``
   * - ``bend_req``, ``bend_word[16:0]``
     - in
     - send a batch-end word with this tag and flags (parity added here);
       held until ``bend_done``
   * - ``bend_done``
     - out
     - the batch-end word has left
   * - ``path_idle``
     - out
     - G1 to G9 and the output FIFO are empty
   * - ``smp_*``
     - port
     - sample link

.. list-table:: ``vrs_brick_rx`` (brick receiver, skid buffer, loader)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``brick_*``
     - port
     - brick link
   * - ``brick_free``
     - in
     - the resident brick's batch has closed; load the next one
   * - ``brick_resident``, ``brick_loading``
     - out
     - state of the brick store
   * - ``bank_*``, ``occ_*``
     - out
     - writes, as above
   * - ``brick_tag[7:0]``, ``brick_flags[6:0]``
     - out
     - tag of the resident brick and the flags it raised
   * - ``brick_err[6:0]``
     - out
     - one-cycle pulses of error flags raised by the brick link

.. list-table:: ``vrs_ray_rx``, ``vrs_ray_queue``, ``vrs_batch_fifo``, ``vrs_batch_ctrl``
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``ray_*``
     - port
     - ray link, in ``vrs_ray_rx``
   * - ``launch_*``
     - out
     - towards ``vrs_march``
   * - ``march_idle``, ``path_idle``, ``brick_*``, ``bend_*``
     - in, out
     - as above
   * - ``ctrl_enable``, ``ctrl_tag_check``
     - in
     - from the core registers
   * - ``err_set[6:0]``, ``batch_done``, ``done_ray_tag[7:0]``, ``done_brick_tag[7:0]``
     - out
     - events for the core registers

Timing budgets
--------------

- Core clock 1.0 ns at SS with 30 ps setup and 8 ps hold uncertainty, 5%
  derate early and late on cells and nets, 10% on the macros. Hold is also
  met at FF.
- Lane loop: the compaction mux (one 2:1 level) and its wires, then the
  DDA step (a 21-bit compare, select and add). The lanes sit together at the
  centre, so the network's wires stay under about 60 um.
- Occupancy: one 256:1 lookup per lane from the registered exit axis.
- SRAM read: 218 ps access plus 10%, then at most about 30 um of wire to a
  register beside the bank group.
- Ports: every boundary register sits near its pin. Budgets count from the
  mean clock arrival at the registers. With 400 ps outside on inputs and 450
  ps on outputs, about 500 ps remain inside the block, of which the port
  register's offset from the mean takes at most 30 ps.
- Macro inputs need 50 ps of hold. We launch them from RVT flops and keep
  room for hold buffers in the pin channels.
- Crossings: ``set_max_delay`` of one core period (1.0 ns) with
  ``-ignore_clock_latency``, and hold false paths.

Floorplan
---------

The core is sized from the synthesized cell area and the macro area at 48%
utilization, with an aspect ratio of 4:1 and the long axis east-west. At the
RTL freeze (7 lanes) synthesis gave 6,630.9 um2 of standard cells and the
ten macros take 3,370.8 um2, so the core needs 10,001.7 / 0.48 = 20,837 um2.
At 4:1 that is 288.7 x 72.2 um, which the rows snap to a core of
288.63 x 71.82 um (20,729 um2) inside a die of 292.700 x 76.175 um. The
outline is fixed in the flow settings from then on. The RTL and the outline
were frozen together at commit e20818e; a later RTL change needs a reason
from a report, a review or a failing test. Scan flops, the clock
tree and hold repair raise the utilization to about 54% in the routed
block. The
ten macros stand in one row along the north edge with their pin edges facing
shared channels, in mirrored pairs (R0 and MY). The centre, without macros,
holds the lanes, the compaction network, the occupancy bitmap and the
arbiter, with the brick pins above it and the sample pins below. The link
pins sit over standard-cell area only.

.. list-table:: First cut, west to east
   :header-rows: 1

   * - Region
     - Content
   * - west
     - AHB-Lite slave, registers, crossings, reset synchronizers
   * - bank group W
     - banks 0 to 3 (z parity 0) on the north edge, their x and y lerps below
   * - centre
     - occupancy, lanes, compaction, arbiter, G0
   * - bank group E
     - banks 4 to 7 (z parity 1), as group W
   * - east
     - the two queue register files, ray receiver (ray pins east of the
       register files), batch FIFO, ray setup

G1, the z-lerp, the output FIFO, the sample sender and the brick skid buffer
sit in the south band beside the centre. Each bank group reduces its four
corners to one value per channel, so only 2 x 32 bits cross to the z-lerp.
The region widths are set from each unit's area after the first synthesis.

.. image:: layout_units.png
   :alt: routed block, standard cells coloured by unit

The routed block, with each standard cell coloured by its unit
(``scripts/unit_picture.py``, which gives generated gates the unit of the
registers that they feed), follows the first cut with three differences.
The brick receiver and its skid buffer lie north of the lanes, under the
brick pins, rather than in the south band. The z-lerp, the output FIFO and
the sample sender lie in the south-west, between bank group W and the
lanes. The queue and setup logic fills the south band from the centre to
the east edge, and the batch FIFO sits beside bank group W. None of these
placements made a path critical (run 011). The routed picture with its
wires is ``layout_routed.png``.

Power
-----

Rails on M1 and M2 follow the rows; straps on M5 and M6 cross the core and
the macros' M4 stripes; M8 and M9 carry the block grid, and the supply pins
are the M9 straps. Signals route on M1 to M7. Static drop must stay within
3% of the supply on each rail, with 2 mW added for each SRAM macro.

Spare cells
-----------

Release 1.3 carries spare cells, so that a fix found after tape-out can be
made in metal alone. The spares are placed into release 1.1's routed layout
with nothing of it moved, and each sits unused with its inputs tied and its
outputs open until a metal-only ECO wires it in.

The set is sized from the one functional change that the block has had.
ECO 1's 48 gates (29 OA332, 3 OA222, 8 AND4, 8 inverters), synthesised
again to the spare kinds alone, become 90 gates: 48 OAI22 and 42 OR2. The
block holds at least twice that patch, and the three clusters nearest the
sample sender, where ECO 1 was made, hold one whole patch between them.
Every cluster also holds one of each other kind, so that any fix has its
gate kinds within reach. Run 015's 48 hold buffers were the release's
hold round over 42 endpoints spread over the block, not part of the patch,
so the delay cells follow release 1.1's hold profile at FF instead. Each
of the 101 endpoints with less than 11 ps of hold slack at FF (within
2 ps of the worst) counts to its nearest cluster, and each cluster gets
one delay cell for every two of them on top of its own.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Each cluster
     - Block
     - Reason
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 76 each
     - two-input gates of both polarities for any new term
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - 38, 84
     - non-inverting forms; OR2 is half of ECO 1's patch
   * - AOI21, OAI21, AOI22
     - ``x1``
     - 1 each
     - 38 each
     - complex gates for a mux or an and-or term in one cell
   * - OAI22
     - ``OAI22x1``
     - 1
     - 96
     - half of ECO 1's patch
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 38 each
     - parity and tag fields
   * - INV, BUF
     - ``INVx1``, ``BUFx2``
     - 2, 1
     - 76, 38
     - polarity and drive
   * - DLY
     - ``HB4xp67``
     - 1 and the hold share
     - 95
     - hold fixes, the flow's own hold cell
   * - DFF
     - ``SDFHx1``
     - 1
     - 38
     - new state, the block's only scan flop

Every spare is LVT, like the cells it would join. There are 807 spares in
38 clusters (1.65% of the 48,852 standard cells), and every kind lies
within 30 um (Manhattan) of every standard cell. The clusters are chosen to
reach every cell within 24 um, which leaves 6 um for legalization. A centre
in a channel between two macros counts half in that choice, since the
macros' pins face those channels, and the sender's clusters stay out of
them. Six clusters still sit in channels, where cells deep in a channel lie
more than 24 um from any point outside it, and each holds only the base
set.

Each spare has a tie cell (``TIELOx1``) of its own on all its signal
inputs, so that a metal change can cut one spare free without touching
another. The spares and their tie cells are named ``spare_CLUSTER_KIND_N``
and ``spare_CLUSTER_KIND_N_tie``, the tie nets ``spare_CLUSTER_KIND_N_lo``,
and no cell of release 1.1 has the prefix ``spare_``.

A spare flop must be clocked: one whose clock pin is tied is an unclocked
register, and one that a metal change joins to the tree later gets a leaf
stub that no buffer drives, since a metal change can add no buffer. Each
spare flop therefore hangs on an ungated ``clk`` leaf net, with D, SI and
SE tied low, and the tree's buffers stay as they are. A leaf here is a net
that drives flops alone: a net that also feeds a clock gate lies a level or
two up the tree, where a flop arrives up to 60 ps early. Only 33 such nets
exist, and the plan leaves out those whose buffer stands within 15 um of
release 1.1's worst drop and those that clock an endpoint with under 11 ps
of hold at FF. The flops are matched to the 25 that remain, at most three a
leaf, so that the longest stub from a leaf's sinks to its spare flop is as
short as it can be (69 um). The flops are scan flops, so that a metal
change can stitch one into a chain with the state it adds, and they stay
out of the chains until then.

The spares carry ``dont_touch`` in the database, so that no repair reuses
or removes them; the flag is set last, after the supplies are connected,
because the supply connection skips ``dont_touch`` cells.

The 1.1 GHz grade
-----------------

The grade is release 1.1's function, with its RTL unchanged, closed at
1.1 GHz for the chip's high bin. It is a second layout of the same RTL with
its own constraints (``constraints/g1100/``), flow settings
(``flow/config_1100.mk``), design file and sign-off configuration, built in
``build/g1100/`` by ``make g1100-TARGET``. The 1.0 GHz part keeps its
files and its database.

Budgets
~~~~~~~

The neighbours of the block are closed at the same grade, so every budget
that is a share of the core period scales with it, and the others stay.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz part
     - 1.1 GHz grade
     - Derivation
   * - ``clk`` at SS, 5% OCV
     - 1.000 ns
     - 0.909 ns
     - 1 / 1.1 GHz
   * - setup / hold uncertainty
     - 30 / 8 ps
     - 30 / 8 ps
     - unchanged, so the grade has 61 ps less for logic, not 91
   * - ray, brick and ``smp_ready`` inputs
     - 400 ps outside
     - 364 ps
     - 40% of the period; 545 ps stay inside the block, 515 ps after the uncertainty
   * - sample and ready outputs
     - 450 ps outside
     - 409 ps
     - 45% of the period; 500 ps stay inside, 470 ps after the uncertainty
   * - crossings, reset inputs (max delay)
     - 1.0 ns
     - 0.909 ns
     - one core period
   * - ``hclk``, AHB-Lite ports, scan shift
     - 2.0 ns, 1.0 ns, 10 ns
     - the same
     - the fabric and the tester do not change with the bin
   * - macro power
     - 2 mW each
     - 2.2 mW each
     - scales with the frequency
   * - block's static drop
     - 2.15% TT, 2.48% SS
     - the same
     - the chip keeps its share of 3% (0.85% at TT, 0.52% at SS)
   * - outline, pins, layers, SLVT share
     - 292.700 x 76.175 um, M1 to M7, at most 32%
     - the same, pins where release 1.1 has them
     - the grade drops into the 1.0 GHz part's place
   * - throughput, latency, DDA step
     - 0.9 samples per busy cycle, 12 cycles, one cycle
     - the same
     - the RTL is the same

Closure plan
~~~~~~~~~~~~

Timed at 0.909 ns, the routed 1.0 GHz layout of release 1.1 misses in six
classes, each a path of 17 to 26 cells with 1% of wire delay or less (run
017): the reciprocal divider (-64 ps), the ray setup products (-58), the x
and y lerps (-57), the lane loop and compaction (-56), the z lerp (-55) and
the gather address (-35). The field pipeline keeps +6.6 ps, and every other
class keeps 16 ps or more. The classes are gate-limited, so the cut comes
from cells, not wires, in this order:

- Synthesis to the grade's period, which maps the deep cones for 0.909 ns.
- Vt by slack: SLVT is about 16% faster than LVT at SS, and the 1.0 GHz
  part uses 5.5% of the 32% allowed. Repair swaps cells on late paths only.
- Sizing and the repair's rebuilt cones on the late paths, at placement and
  again after the clock tree.
- Placement of each class as in the 1.0 GHz part; the unit regions stay.
- Useful skew where launch and capture registers belong to different
  stages. The lane loop is excluded: each lane's state goes through the
  compaction mux and the DDA step back into the same lane registers, so an
  offset gained at one end is lost at the other. It closes by cell choice,
  sizing and placement alone. Its only RTL fallback, a two-cycle DDA step,
  is an architecture change with a review of its own.
- Hold at FF, which faster cells make harder, is repaired in the flow and,
  if that leaves ends, by the scripted ECO round on the routed grade.

The grade's static drop is judged at TT and SS with 2.2 mW in each macro.
The queue register files are 8.4 um wide, so one core M5 strap of each net
crossed each of them; the grade's grid gives them M5 straps at a fifth of
the core pitch (``flow/pdn_1100.tcl``). A class that three well-founded
attempts could not close would stay open in ``signoff/pending`` with its
best figure, and the grade would not be released.
