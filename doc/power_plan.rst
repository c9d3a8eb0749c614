Hinojosa-VRS power plan for release 1.5
=======================================

Release 1.4 takes 65.37 mW at TT on the workload. Release 1.5 must take at
most 54.0 mW with release 1.4's function, ports, pins, outline and cycle
count. We measured release 1.4 first and estimated each measure from that
measurement. Every figure below comes from ``scripts/power_plan.py`` run on
release 1.4's sign-off folder and final netlist (the figures of runs 025 and
027)::

    python3 scripts/power_plan.py build/signoff/vrs_sampler-1.4 \
      --netlist build/rel14/results/6_final.v --out build/power-plan/vrs_sampler-1.4

The macro figures rest on the kit's typical-only macro views and are
estimates.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4, mW
   * - total
     - 65.37
   * - macros
     - 53.61
   * - internal
     - 39.30
   * - switching
     - 4.72
   * - leakage
     - 1.351
   * - clock tree
     - 2.869
   * - sequential
     - 4.874
   * - combinational
     - 4.017

The macros hold 53.61 mW: 20.0 mW is the specification's 2 mW for each of
the ten instances, 1.29 mW their leakage, and 32.29 mW the internal power of
their twelve clock pins. The kit's macro views charge each clock pin
2.69 mW at 1 GHz whatever its enable, so a bank costs 2.69 mW and a register
file 5.38 mW, busy or idle. Every macro clock pin takes the ungated core
clock. The cells outside the macros leak about 0.06 mW at TT.

.. list-table:: Macro clock pins on the workload
   :header-rows: 1

   * - Pin
     - Count
     - Enable the macro samples
     - Enable duty
     - Pin power, mW
   * - bank ``clk``
     - 8
     - ``access_q`` (``ce_in``)
     - 0.779
     - 2.690
   * - register file ``rclk``
     - 2
     - ``read_en_q`` (``ren_in``)
     - 0.176
     - 2.691
   * - register file ``wclk``
     - 2
     - ``write_en_q`` (``wen_in``)
     - 0.176
     - 2.691

The duty is the share of the run in which the registered enable is high,
which is the share of edges on which the macro acts.

Of the 10,025 flops, 9,240 (92.2%) already sit behind one of the design's
108 clock gates. The other 785 spend 0.93 mW on their clock pins in all.

Measures and estimates
----------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate, mW
     - Decision
   * - gate each macro clock pin with the enable that the macro samples
     - 13.63 saved (0.595 a bank, 2.217 a register file pin)
     - taken
   * - gate the ungated register groups of 16 flops or more
     - at most 0.20 saved
     - not taken
   * - higher Vt or smaller cells on paths with slack
     - under 0.06 (all cell leakage at TT)
     - not taken
   * - clock tree
     - no change planned
     - the macro gates replace the ten macro clock buffers

With the macro gates alone the estimate is 51.74 mW, 2.3 mW under the goal.
The estimate leaves out the gates' own power, a few microwatts each, and
whatever the new layout's hold repair adds; the 15 ps hold margin of the new
layout adds hold buffers, which the measured figure will show.

Register gating pays least where it would cost most. Its largest group is
the ray receiver's 128 ``in_data`` flops (at most 0.08 mW), which are port
registers whose clock arrival the sign-off port skew check holds; the next
are the terminator queue's entries (0.04 mW) and the core's 32-bit counters
(0.015 to 0.02 mW each), and the savings are upper bounds from the busiest
bit of each register. Seven groups together give at most 0.2 mW, 0.3% of
the figure, so release 1.5 gates no register.

Leakage does not matter at TT. The cells leak 0.06 mW there, so no Vt
change can give a measurable share of the 11.4 mW that the goal asks for,
and release 1.5 keeps the flow's own Vt choice.

Measured savings
----------------

Release 1.5 takes 51.22 mW at TT on the workload (run 028), 14.15 mW less
than release 1.4. ``make power-plan`` measures it as above:

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate, mW
     - Measured, mW
   * - bank clock pins, 8
     - 4.76
     - 4.76 (2.690 to 2.095 each)
   * - register file clock pins, 4
     - 8.87
     - 8.86 (2.691 to 0.475 each)
   * - clock tree, with the gates in place of the macro clock buffers
     - not estimated
     - 0.43 (2.869 to 2.438)
   * - the new layout's logic and wires
     - not estimated
     - 0.10 net of the gates and hold buffers

The gates themselves take 3 to 12 uW each.
