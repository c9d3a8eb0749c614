Run 003: macros clocked ahead of their registers
================================================

After run 002 the macro inputs were the deepest hold misses inside the
block. Every macro pin needs 50 ps of hold in the typical view, and the flow
gave each macro a clock buffer driven from the parent net of the nearest
leaf buffer, so the macro clock arrived with the registers around it. Timed
before hold repair at that hook-up, the worst input of each macro missed
hold by 9 to 40 ps, while its setup had 566 to 670 ps to spare::

    cts: u_path.u_group_e.g_bank\[0\].u_bank.u_mem clock 0 levels up, hold -39.8 ps, setup 566.0 ps at its pins
    cts: u_path.u_group_e.g_bank\[3\].u_bank.u_mem clock 0 levels up, hold -8.9 ps, setup 645.2 ps at its pins
    cts: u_ray_queue.u_regfile_hi.u_mem clock 0 levels up, hold -34.7 ps, setup 652.4 ps at its pins

Hold repair covered 40 ps with about four buffers an input, in the pin
channels that the floorplan keeps for them.

Fix
---

``flow/cts_post.tcl`` now reads the constraints before hold repair and moves
each macro's clock buffer up the register tree one level at a time. A move
stands while it raises the worst hold slack at the macro's pins and leaves
them ``MACRO_SETUP_RESERVE`` (100 ps) of setup. It stops once hold meets
the margin without buffers. The same pins, after the move::

    cts: u_path.u_group_e.g_bank\[0\].u_bank.u_mem clock 2 levels up, hold 41.0 ps, setup 465.4 ps at its pins
    cts: u_path.u_group_e.g_bank\[3\].u_bank.u_mem clock 2 levels up, hold 45.3 ps, setup 567.1 ps at its pins
    cts: u_ray_queue.u_regfile_hi.u_mem clock 3 levels up, hold 24.7 ps, setup 589.8 ps at its pins

Read data leaves the macros earlier by the same amount, which setup of the
read path gains and its hold (218 ps of access) does not notice. The macros
are not sinks of the mean clock arrival that the port budgets count from.

Results
-------

Both runs were made on the tree of commit 045977c with run 002's changes,
the first with the move held off (``MACRO_SETUP_RESERVE=1000``). Sign-off
ran ``--only slack,clocks,electrical`` on both, and all three checks passed
on both.

.. list-table::
   :header-rows: 1

   * -
     - Run 002
     - Macro clock moved
   * - Stage reached
     - GDS
     - GDS
   * - Hold buffers (tree stage, after global route)
     - 3,026 + 999
     - 1,560 + 968
   * - Placed cells (ties included)
     - 53,730
     - 52,173
   * - Standard-cell area (um2)
     - 8,241
     - 8,109
   * - Setup WNS / TNS at SS, sign-off
     - +27.7 ps / 0
     - +23.5 ps / 0
   * - Hold at FF, final report / sign-off
     - +7.7 / +8.6 ps
     - +7.5 / +4.5 ps
   * - Global-route overflow
     - 40
     - 35
   * - Router violations
     - 0
     - 0

The hold report of the new run found 6 hold buffers on macro pins alone,
against 166 in the first run. The worst hold at sign-off is now a link
input (``brick_data[100]`` to ``u_brick_rx.in_data[100]/D``), 3 ps worse
than the final report put it, since sign-off finds the mean clock arrival
of the routed block afresh. The move is made on placement estimates and
was not timed again on its own after routing.
