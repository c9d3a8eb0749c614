Run 004: delay cells and no padding in hold repair
==================================================

After run 003 the block still held 2,528 hold buffers. Two things in the
repair itself set that count, and both show in its logs.

Most buffers were added where little delay was missing. After global route
the worst hold stood at +4.1 ps and 138 ends were under the 10 ps margin::

    [INFO RSZ-0046] Found 138 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 968 hold buffers.

Repeated on the same layout in a session of our own, the repair reached
+10.08 ps with 968 buffers as the flow runs it, and +10.03 ps with 125 when
told to keep nothing in hand at ends that already meet the margin (an option
of the router's own). The other 843 buffers padded ends that needed none.

The deep misses sit on the link inputs: ``ray_data`` into
``u_ray_rx.in_data`` missed by up to 45 ps and ``brick_data`` into
``u_brick_rx.in_data`` by up to 11 ps, each bit mended with a string of
BUFx2 (about 13 ps each at FF). The platform bars every ``*xp*`` cell, and
with them the HB delay cells. An HB4xp67 gives about 34 ps at FF for 1.4
times the area of a BUFx2.

Changes
-------

- The layout steps get their own list of cells not to use
  (``FLOW_DONT_USE_CELLS`` in the Makefile), the platform's list with
  ``*xp*`` spelled out by cell family. With all four HB cells freed, repair
  took 2,577 HB1xp67, which delays no more than a BUFx2 and is smaller, and
  the count did not fall. Only HB3xp67 and HB4xp67 are freed now.
- Every hold repair of the flow (clock tree stage and after global route)
  leaves alone the ends that already meet the margin. The option is the
  router's own, so it is set in the tool layer (``HOLD_REPAIR_ARGS``), and
  ``flow/route_pre.tcl`` wraps the flow's repair helper to pass it after
  global route, where the stage calls the helper itself.

Results
-------

All four runs were made on the tree of commit 045977c with runs 002 and
003 applied. Sign-off ran ``--only slack,clocks,electrical`` on the first
and the last layout. The two between were judged on the flow's final report
alone.

.. list-table::
   :header-rows: 1

   * -
     - Run 003
     - All HB cells
     - HB3 and HB4
     - HB3 and HB4, no padding
   * - Stage reached
     - GDS
     - GDS
     - GDS
     - GDS
   * - Hold buffers (tree stage, after global route)
     - 1,560 + 968
     - 1,248 + 1,266
     - 1,195 + 989
     - 1,016 + 277
   * - Placed cells (ties included)
     - 52,173
     - 52,154
     - 51,888
     - 51,069
   * - Standard-cell area (um2)
     - 8,109
     - 8,064
     - 8,108
     - 8,038
   * - Setup WNS at SS, final report / sign-off
     - +16.7 / +23.5 ps
     - +28.8 ps / not run
     - +13.0 ps / not run
     - +17.6 / +23.9 ps
   * - Setup TNS at SS
     - 0
     - 0
     - 0
     - 0
   * - Hold at FF, final report / sign-off
     - +7.5 / +4.5 ps
     - +8.6 ps / not run
     - +8.0 ps / not run
     - +6.9 / +6.1 ps
   * - Global-route overflow
     - 35
     - 73
     - 32
     - 5
   * - Router violations
     - 0
     - 0
     - 0
     - 0

In the last layout the hold cells split as follows: 246 on ``ray_data``
(121 of them HB4xp67), 130 on ``brick_data``, 444 on register paths in
``u_march``, 376 on scan links and scan inputs, and 97 elsewhere. Its final
netlist was proved equal to the RTL by the equivalence check, and the scan shift
simulation passed on all 16 chains.

The link inputs are held from 0 ps in both modes, as the constraints say,
because the shift mode times the same paths. Their 376 hold cells would go
with a later minimum input delay (the limits allow 50 ps in functional
use), which is a change to the constraints and not made here.
