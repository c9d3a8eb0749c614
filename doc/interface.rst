Hinojosa-VRS interface
======================

This note gives everything that is seen at the ports and registers of
``vrs_sampler``: the ports, the three link formats, the register map, the
resets and the outcome wherever two requests meet on one resource. The
arithmetic behind the sample values is in the specification (Sample
arithmetic). Bit 0 is the least significant bit throughout.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ``ray_valid``, ``ray_eop``, ``ray_eob``
     - in
     - 1 each
     - clk
     - north
     - ray link word strobe, end of packet, end of batch
   * - ``ray_data``
     - in
     - 128
     - clk
     - north
     - ray descriptor or batch-end word
   * - ``ray_ready``
     - out
     - 1
     - clk
     - north
     - ray link hold, inverted
   * - ``brick_valid``, ``brick_eop``, ``brick_eob``
     - in
     - 1 each
     - clk
     - north
     - brick link strobe and framing
   * - ``brick_data``
     - in
     - 128
     - clk
     - north
     - occupancy, voxel or batch-end word
   * - ``brick_ready``
     - out
     - 1
     - clk
     - north
     - brick link hold, inverted
   * - ``smp_valid``, ``smp_eop``, ``smp_eob``
     - out
     - 1 each
     - clk
     - south
     - sample link strobe and framing
   * - ``smp_data``
     - out
     - 64
     - clk
     - south
     - sample, ray-end or batch-end word
   * - ``smp_ready``
     - in
     - 1
     - clk
     - south
     - sample link hold from the MLP engine, inverted
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - hclk
     - west
     - AHB-Lite select, direction, previous transfer done
   * - ``haddr``
     - in
     - 12
     - hclk
     - west
     - byte address
   * - ``htrans``, ``hsize``, ``hburst``, ``hprot``
     - in
     - 2, 3, 3, 4
     - hclk
     - west
     - transfer type (only bit 1 is read), size, burst, protection
   * - ``hwdata``
     - in
     - 32
     - hclk
     - west
     - write data
   * - ``hrdata``
     - out
     - 32
     - hclk
     - west
     - read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - hclk
     - west
     - transfer done, error response
   * - ``irq``
     - out
     - 1
     - hclk
     - west
     - interrupt, active high level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - west
     - scan shift enable, scan test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - west
     - scan chain ends; chains 0 to 14 on ``clk``, chain 15 on ``hclk``

Every input except the clocks and resets is captured in a register at the
port, and every output is driven from a register, so no path runs from an
input to an output. ``hsize``, ``hburst`` and ``hprot`` are not used: every
access is taken as a 32-bit word access at ``haddr[11:2]``.

Link protocol
-------------

The three data links follow the stream protocol of The MERGER Board of the
CDF Silicon Vertex Tracker (Section II). A word moves in every cycle in
which ``valid`` is high; there is no per-word acknowledge. ``ready`` is the
receiver's hold, inverted, and is driven from a register.

- The sender may drive ``valid`` in at most four cycles of any run of cycles
  in which it sees ``ready`` low, counted from the first cycle of the run.
  After those four words it waits until ``ready`` is high again.
- ``eop`` closes a packet. A batch-end word is a one-word packet with
  ``eop`` and ``eob`` both set.
- A batch-end word carries the batch tag, a parity bit and error flags, laid
  out as the EndEvent word of the same reference (Table II).
- The parity bit is the exclusive OR of every data bit of every word of the
  batch, the batch-end word excluded.

Batch-end word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - batch tag
   * - 8
     - parity
   * - 16:9
     - error flags (flag n at bit 9 + n)
   * - 24:17
     - brick tag, on the sample link from release 1.1 (see Sample link), else zero
   * - rest
     - zero

On the ray and brick links the flags are the sender's own and are passed on
as a summary (see Error flags). A batch-end word with a nonzero field above
bit 16 is not an error.

Ray link
~~~~~~~~

Every ray descriptor is a one-word packet (``eop`` = 1, ``eob`` = 0). A batch
of rays is closed by a batch-end word. A batch may be empty. Ray IDs must be
unique within a batch, so a batch holds at most 256 rays.

.. list-table:: Ray descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - origin x
     - unsigned Q4.12, voxel units
   * - 31:16
     - origin y
     - unsigned Q4.12
   * - 47:32
     - origin z
     - unsigned Q4.12
   * - 63:48
     - direction x
     - signed Q3.12, voxels per step
   * - 79:64
     - direction y
     - signed Q3.12
   * - 95:80
     - direction z
     - signed Q3.12
   * - 107:96
     - first step ``k0``
     - unsigned
   * - 119:108
     - last step ``k1``
     - unsigned
   * - 127:120
     - ray ID
     -

The sample at step k lies at origin + k * direction. A word with ``eop`` = 0
or with ``eob`` = 1 and ``eop`` = 0 sets the framing flag; it is still
queued as a descriptor.

Brick link
~~~~~~~~~~

A brick is one packet of 514 words, then a batch-end word carrying the
brick's tag. Words 0 and 1 hold the occupancy bitmap, bits 127:0 and
255:128. Bit ``cx + 8 cy + 64 cz`` is set when coarse cell (cx, cy, cz) is
occupied (cx, cy in 0 to 7, cz in 0 to 3). Words 2 to 513 hold the voxels.
Voxel word n (counting from word 2 as n = 0) carries a 2 x 2 quad in x and y
at one z:

- quad x ``qx = n[2:0]``, quad y ``qy = n[5:3]``, z ``= n[8:6]``
- voxel (2 qx + a, 2 qy + b, z) for a, b in {0, 1} occupies bits
  ``32 (a + 2b) + 31 : 32 (a + 2b)``
- in each voxel, channel c (0 to 3) is the signed INT8 at bits
  ``8c + 7 : 8c``

``eop`` must be set on word 513 and on no other word of the packet. Framing
errors set the framing flag and are handled as follows:

- An ``eop`` on an earlier word ends the packet there. The words that follow
  it, up to the batch-end word, are dropped.
- A missing ``eop`` on word 513: the words that follow, up to the batch-end
  word, are dropped.
- Words that arrive after a correct ``eop`` on word 513 and before the
  batch-end word are dropped.
- A batch-end word that arrives before word 513 ends the brick. Voxels not
  sent keep their old values.
- Occupancy words not taken, after an early ``eop`` or an early batch-end
  word, read as zero.
- A word with ``eob`` = 1 and ``eop`` = 0 is taken as a packet word.

Dropped words still count in the brick's parity, which covers every word
sent before the batch-end word.

Sample link
~~~~~~~~~~~

Every word on the sample link is a one-word packet: ``smp_eop`` is set on
every word, and ``smp_eob`` on batch-end words only.

.. list-table:: Sample word (``smp_eob`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - four INT8 features, channel c at ``8c + 7 : 8c``
   * - 43:32
     - step k
   * - 51:44
     - ray ID of the sample
   * - 52
     - S: the word carries a sample
   * - 53
     - E: the word closes a ray
   * - 61:54
     - ID of the ray that ends
   * - 63:62
     - zero

A word has S, E or both set. When S is 0, bits 51:0 are zero; when E is 0,
bits 61:54 are zero. A word with both set closes its ray after its own
sample, so the ended ray may be the sampled one. The samples of one ray leave
in increasing step order, and the word that closes a ray follows every
sample of that ray. Samples of different rays interleave in an order that
the interface leaves free. Every ray of a batch is closed exactly once,
including a ray that has no sample.

The sample batch-end word follows the closing word of the batch's last ray.
Its tag is the ray batch's tag, its parity covers bits 63:0 of every sample
and ray-end word of the batch, and its flags are the batch's error flags.

From release 1.1 the word also carries, at bits 24:17, the tag of the brick
that its batch marched on (brick n for batch n). This is the value that
``TAGS[15:8]`` takes when the word leaves, so the receiver can check the
pairing of ray batches and bricks itself. Release 1.0 sends zero in these
bits. Bits 7:0, 8 and 16:9, the parity, the ``tag_mismatch`` flag, the
effect of ``CTRL.tag_check`` and the cycle in which the word leaves are the
same in both releases.

Error flags
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flag
     - Name
     - Set when
   * - 0
     - ``ray_parity``
     - the parity of the ray batch differs from its batch-end word
   * - 1
     - ``brick_parity``
     - the parity of the brick packet differs from its batch-end word
   * - 2
     - ``tag_mismatch``
     - the ray batch's tag differs from its brick's tag and tag checking is on
   * - 3
     - ``overflow``
     - a ray or brick word arrived with no room for it (the sender broke the hold rule)
   * - 4
     - ``framing``
     - a framing error on the ray or brick link
   * - 5
     - ``ray_upstream``
     - the ray batch-end word carried a nonzero flag field
   * - 6
     - ``brick_upstream``
     - the brick batch-end word carried a nonzero flag field
   * - 7
     - reserved
     - never set

A sample batch-end word carries the flags raised by its own ray batch and by
the brick that the batch marched on. The same flags are ORed into the
sticky ``ERRORS`` register.

Batch order
-----------

Ray batch n marches on brick n. The block keeps the two streams paired by
order alone:

- No ray of batch n enters a lane, and the record of an empty batch n is not
  taken, until the batch-end word of brick n has been received.
- Brick n + 1 is not taken into the banks until the sample batch-end word of
  batch n has left.
- An empty ray batch still pairs with one brick and gives one sample
  batch-end word.
- ``CTRL.enable`` = 0 stops the block from starting a new batch. A batch
  that has started runs to its end. Bricks still load while it is 0.

Flow control levels
-------------------

Each ready register looks at the words held behind the port in the
previous cycle. Counting the word that may arrive while ``ready`` is still
high, the word already in the input register and the four words of the
reaction, a level of L leaves L + 6 words of room.

.. list-table::
   :header-rows: 1

   * - Link
     - Storage
     - ``ready`` is high in cycle t + 1 when in cycle t
   * - ray
     - 128-entry ray queue and 8-entry batch FIFO
     - descriptors held (input register and queue) are at most 122, and
       batch records held (input register and FIFO) are at most 2
   * - brick
     - 8-entry skid buffer
     - words held (input register and skid buffer) are at most 3; the
       input register keeps its word while the skid buffer is full, which
       makes it the ninth place
   * - sample (ours)
     - MLP engine
     - we send at most four words after ``smp_ready`` falls

Outside reset, each ``ready`` is high in cycle t + 1 exactly when its
condition holds in cycle t.

On the sample link we are the sender and keep the four-word rule.
``smp_ready`` is registered at the port, so the block sees a fall one cycle
late. It therefore counts every word that has left since the first cycle in
which ``smp_ready`` was low at the port, the word already committed included,
and sends no more than four in that run of low cycles. The count starts
again when the core leaves reset.

Register map
------------

Registers are 32 bits wide at word addresses; unused bits read as zero and
ignore writes. An access to an address that is not listed completes with
OKAY, reads as zero and changes nothing.

Fabric registers live on ``hclk`` and answer with no wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5652_53nn
     - block identifier; the low byte is ``LANES``
   * - 0x004
     - ``IRQ_MASK``
     - RW
     - 0
     - [6:0] error flags that raise ``irq``, [8] batch-done event
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [8] a sample batch-end word has left since the bit was cleared
   * - 0x00C
     - ``FABRIC_STATUS``
     - RO
     - 
     - [0] core is in reset, [1] some masked error flag is set

``irq`` is high while ``IRQ_STATUS[8] & IRQ_MASK[8]`` is set or any
``ERRORS`` flag under ``IRQ_MASK[6:0]`` is set.

Core registers live on ``clk``. An access to one waits while the request
crosses to the core and back, a few cycles of each clock.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``CTRL``
     - RW
     - 0x3
     - [0] enable, [1] tag check; taken at the next batch start
   * - 0x104
     - ``STATUS``
     - RO
     - 0
     - [0] brick resident, [1] some lane holds a ray, [2] brick loading,
       [11:8] live lanes, the lanes that hold a ray (so bit 1 is set exactly
       when this field is nonzero)
   * - 0x108
     - ``ERRORS``
     - RW1C
     - 0
     - [6:0] sticky error flags
   * - 0x10C
     - ``TAGS``
     - RO
     - 0
     - [7:0] tag of the last ray batch, [15:8] tag of the last brick,
       both set when a sample batch-end word leaves
   * - 0x110
     - ``BATCHES``
     - RO
     - 0
     - sample batch-end words sent
   * - 0x114
     - ``SNAP``
     - WO
     -
     - reads as zero, and a write copies the four counters below into their
       snapshot
   * - 0x118
     - ``BUSY_CYCLES``
     - RO
     - 0
     - snapshot: cycles in which some lane had a step to sample in an occupied cell
   * - 0x11C
     - ``SAMPLES``
     - RO
     - 0
     - snapshot: samples issued
   * - 0x120
     - ``LIVE_SUM``
     - RO
     - 0
     - snapshot: live lanes summed over cycles
   * - 0x124
     - ``ACTIVE_CYCLES``
     - RO
     - 0
     - snapshot: cycles in which some lane held a ray

The counters are 32 bits and wrap. They count from the end of the core
reset. Lane occupancy is ``LIVE_SUM / (ACTIVE_CYCLES * LANES)`` and the
throughput figure is ``SAMPLES / BUSY_CYCLES``.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

- A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high.
- Fabric registers complete in the data phase with ``hreadyout`` = 1 and
  OKAY.
- A core-register access holds ``hreadyout`` low until the core answers.
- When the core is in reset at the start of a core-register access, or enters
  reset while the access waits, the access ends with the two-cycle ERROR
  response (``hresp`` = 1 with ``hreadyout`` = 0, then ``hresp`` = 1 with
  ``hreadyout`` = 1). A write is then not done, and an answer from the core
  that arrives later is ignored. An access that the core answered before its
  reset acted may still end with OKAY.
- From the third ``hclk`` edge after ``hresetn`` falls until the slave takes
  transfers again, ``hreadyout`` is 1, ``hresp`` is 0, ``irq`` is 0 and no
  transfer is taken. Before that edge the reset has not yet passed its two
  flops and the slave runs on, so the AHB master must be reset by the same
  ``hresetn``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ERRORS`` write of 1 to a flag in the cycle in which the core sets it
     - the flag stays set
   * - ``IRQ_STATUS`` clear in the cycle in which a batch-done event arrives
     - the bit stays set
   * - ``CTRL`` written while a batch runs
     - the new value is taken when the next batch starts
   * - ``SNAP`` written while counters count
     - each snapshot holds its counter's value in the core cycle in which
       the write is done; the four are taken in the same cycle
   * - a core-register read and a counter increment in one cycle
     - the read returns the snapshot, which the increment does not change
   * - two lanes that end in the same cycle
     - both rays are closed, one per cycle, in lane order; the order of
       ray-end words is free
   * - samples of several rays ready in one cycle
     - the oldest ray goes first; the order across rays is free
   * - a brick word and a marching read of the banks
     - cannot meet: bricks load only between batches

Resets
------

Each reset input is taken through two flops of its own clock before any
logic uses it, for assertion and release alike, and the logic behind it is
reset synchronously. Each side's crossing logic is also reset by a
two-flop copy of the other side's reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles and 16 ``hclk`` cycles
     - the whole core: links, queue, lanes, brick state and occupancy,
       sample path, counters, ``ERRORS``, ``TAGS``, ``BATCHES``, ``CTRL``;
       the core side of the crossings
   * - ``hresetn``
     - 16 ``hclk`` cycles and 32 ``clk`` cycles
     - the AHB slave, the fabric registers, ``irq``; the fabric side of the
       crossings and any request in flight

The minimum covers the two-flop synchronizer on each side (up to three
cycles of its clock, edge alignment included), a request or answer in
flight between the clocks (four cycles of each), the ERROR response of a
waiting access (two ``hclk`` cycles) and the four words that a sender may
still send after ``ready`` falls. We round the sum up to the values above.

While the core is in reset, ``ray_ready`` and ``brick_ready`` are low,
``smp_valid`` is low, and words that arrive on the ray and brick links are
dropped. ``ray_ready`` and ``brick_ready`` rise within four ``clk`` cycles after
``rst_n`` rises. After ``rst_n`` rises, a sender sends its first word only
once it has seen ``ready`` high. A word sent earlier may be dropped. The ray
scheduler, the brick cache and the MLP engine of the render cluster are reset
with ``rst_n``: after it the senders restart from the first word of a batch
and the MLP engine drops any batch that it had not closed. A reset of the core alone leaves the AHB slave running; accesses to
fabric registers complete as usual and core-register accesses end with
ERROR. A batch-done event that is still crossing to ``hclk`` when ``rst_n``
falls may be lost. A reset of ``hresetn`` alone leaves the core marching; a
core-register access in flight is dropped and its answer ignored. A write
that has crossed to the core before the core side sees the fabric reset
takes effect; one that has not crossed does not. The master cannot tell
which, so it must read the register again after the reset.

Because each reset passes two flops of its clock, the block sees a release
two to three cycles after the port rises. The slave may take an AHB transfer
started at the third ``hclk`` edge after ``hresetn`` rises and ignores one
started earlier. The fabric must not address the block before the fourth
edge.
Core-register accesses end with ERROR until the core's release has crossed,
up to three ``hclk`` cycles after ``rst_n`` rises.

Scan
----

In scan mode (``scan_mode`` = 1) the reset synchronizers are bypassed, so
the resets are controlled from their ports. With ``scan_en`` = 1 every
scan flop shifts. Chains 0 to 14 hold ``clk`` flops and chain 15 holds
``hclk`` flops, at most 700 flops each. The synchronizer flops are in no
chain. ASAP7 scan flops have only an inverted output, so the value shifted
out may be the complement of the value shifted in, depending on each chain's
length; the chain list in the build gives the polarity of each chain.
