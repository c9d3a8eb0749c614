Run 005: placed cell count at 8 and 7 lanes
===========================================

Run 001 left the choice between 7 and 8 lanes to the placed count, which
the specification wants nearest 50,000. With the hold fixes of runs 002 to
004 we took both lane counts to GDS (``make final LANES=8`` and ``LANES=7``)
and signed off slack, clocks and electrical on each. The count is every
standard cell of the final layout but taps and fill, tie cells included,
as the final report's cell table gives it.

Both runs were made on the tree of commit 045977c with runs 002 to 004, and
made again on commit 271c629 with the same changes, which gave the same
final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * -
     - ``LANES`` = 8
     - ``LANES`` = 7
   * - Synthesis cells (registers)
     - 46,707 (10,279)
     - 45,108 (9,987)
   * - Stage reached
     - GDS
     - GDS
   * - Placed cells
     - 51,069
     - 48,955
   * - Off 50,000
     - +1,069
     - -1,045
   * - Hold buffers (tree stage, after global route)
     - 1,016 + 277
     - 783 + 133
   * - Clock buffers
     - 579
     - 563
   * - Standard-cell area (um2)
     - 8,038
     - 7,731
   * - Design area, utilization
     - 11,524 um2, 54%
     - 11,214 um2, 54%
   * - Setup WNS / TNS at SS, sign-off
     - +23.9 ps / 0
     - +26.9 ps / 0
   * - Hold at FF, final report / sign-off
     - +6.9 / +6.1 ps
     - +7.4 / +6.8 ps
   * - Clock skew / port skew, sign-off
     - 40.6 / 14.9 ps
     - 20.6 / 7.8 ps
   * - Global-route overflow
     - 5
     - 4
   * - Router violations
     - 0
     - 0

The worst setup path at SS is the reciprocal divider of the ray setup at
both counts (``g_carry[3].held[95]`` to ``g_stage[4].g_rem.rem_q[44]`` at 8
lanes). The worst hold at FF is a scan link at 8 lanes and a scan input at
7 (``scan_in[4]`` to ``u_tx.u_fifo.write_ptr[1]/SI``).

Both layouts are 1,045 to 1,069 cells from 50,000, so 7 lanes comes out
nearer by 24 cells. That is far less than one flow change moves the count
(run 004 moved it by 1,100). The 376 hold cells on the link inputs at 8
lanes (run 004) would go with a later minimum input delay on those ports,
which would put 8 lanes near 50,700 and make it the nearer count. The
choice is left open here, and ``LANES`` stays at 8 in the RTL.

At both counts check-floorplan passed on the detailed placement and the
scan shift simulation passed on all 16 chains of the final netlist. The
final netlist at 8 lanes was proved equal to the RTL. At 7 lanes the
equivalence check was not run, because it reads the RTL with its default
of 8 lanes. The throughput at 7 lanes was not checked against the model.
