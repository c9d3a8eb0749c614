Run 001: trial synthesis for the lane count
===========================================

The lane count moves the cell count most, so we synthesized the full RTL
once for each candidate before choosing ``LANES``. RTL as of commit
4752d68, LVT libraries at SS, a 1.0 ns clock on ``clk`` and 2.0 ns on
``hclk`` with no port budgets, register keep policy off. These are
synthesis counts, before scan, clock tree, hold and timing repair.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Synthesis slack estimate (ps)
   * - 6
     - 43,131
     - 10,013
     - 9,134
     - 0
   * - 7
     - 45,141
     - 10,308
     - 9,367
     - 2
   * - 8
     - 47,104
     - 10,605
     - 9,598
     - 1
   * - 12
     - 56,734
     - 11,785
     - 10,607
     - 15

Each lane adds about 2,400 cells and 295 registers. The critical path at 8
and 12 lanes is the lane loop (exit-step compare into the next lane's
state), and at 6 and 7 lanes the reciprocal divider of the ray setup.

Decision: we keep ``LANES`` = 8 for the first placement. The placed count
adds hold buffers, the clock tree and repair buffers to the synthesis
count, so the choice between 7 and 8 is made from the placed count of the
first full flow run (run 002).
