Integration notes
=================

``vrs_sampler`` is one flat ASAP7 block, placed sixteen times on the chip,
once per render cluster. It lies in a strip between the ray scheduler and
the brick cache to the north and the MLP engine to the south. These notes
give what the chip needs from the block and what the block needs from the
chip. The ports, link formats and registers are in the interface note.

The die is 292.700 x 76.175 um (22,297 um2), long axis east-west, with the
core about 2 um inside it on every side. The outline was fixed at the RTL
freeze.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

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
     - pins, obstructions on M1 to M7, supply pins on M9
   * - timing
     - ``vrs_sampler_ss.lib``, ``vrs_sampler_ff.lib``
     - each written in a session of its own, from an SDC without
       ``set_driving_cell``
   * - netlist
     - ``vrs_sampler.v``
     - final, with scan stitched
   * - parasitics
     - ``vrs_sampler_ss.spef``, ``vrs_sampler_ff.spef``
     -
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - as used at sign-off

The SRAM macros have a typical Liberty view only. Every timing and power
figure of the block that includes them is an estimate, with a 10% derate on
the macros.

Pins
----

- North edge: the ray link over the east end of the block, the brick link
  over the centre. Input delay 400 ps, output delay 450 ps against
  ``clk``.
- South edge: the sample link below the centre. Output delay 450 ps, input
  delay 400 ps against ``clk``.
- West edge: ``clk``, ``hclk``, the resets, AHB-Lite (1.0 ns in and out
  against ``hclk``) and the scan ports.
- Budgets count from the mean clock arrival at the block's registers, so
  the block's insertion delay cancels against a chip tree balanced to that
  mean. Every port is registered at the boundary.
- Each port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.
- Signals use M1 to M7. M8 and M9 carry the block grid; the supply pins are
  the M9 straps, where the chip grid lands.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz and ``hclk`` 500 MHz, asynchronous to each other.
- ``rst_n`` and ``hresetn`` may be asserted and released at any time; the
  block synchronizes both edges. Hold each low for at least the minimum of
  the interface note (Resets).
- ``rst_n`` is the cluster reset: the ray scheduler, the brick cache and the
  MLP engine must be reset with it. The links are paired by batch order
  alone, so a neighbour that kept running across a core reset would leave
  the ray and brick batches paired off by one.
- ``scan_mode`` and ``scan_en`` are 0 in functional use.

Scan
----

Sixteen chains with mux-D flops: chains 0 to 14 on ``clk`` and chain 15 on
``hclk``, at most 700 flops each. Shift runs at 10 MHz with both clocks at
10 ns and ``scan_mode`` = ``scan_en`` = 1, with 3 ns budgets on every port.
The chain list with lengths and polarity is written by the flow.

Power
-----

Static drop on each rail must stay within 3% of the supply, computed with
2 mW added for each SRAM macro. In a hierarchy the drop of the block and of
the chip grid above it add, so the chip's share and the block's share
together must stay within the specification's figure.
