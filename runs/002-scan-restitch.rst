Run 002: hold buffers on the scan links, chains re-stitched after the clock tree
==================================================================================

The first full run of the flow (as committed in 31339f8, ``LANES`` = 8,
``HOLD_SLACK_MARGIN`` = 15) routed clean and met timing at sign-off, but
placed 59,492 standard cells where synthesis gave 46,707. Hold repair alone
put in 10,131 buffers::

    [INFO RSZ-0046] Found 7154 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8847 hold buffers.       (clock tree stage)
    [INFO RSZ-0032] Inserted 1284 hold buffers.       (after global route)

Diagnosis
---------

We added a hold report (``make hold-report``, ``flow/hold_report.tcl``). It
sorts the hold buffers by the pins that their chains end on, sorts the scan
links by the clock nets of their two flops, and times hold again with the
buffers taken out, in its own session only. On the clock tree stage of the
first run it printed::

    hold_report: 8847 hold buffers in vrs_sampler
    hold_report:   5079  scan
    hold_report:   1312  logic
    hold_report:   1298  register
    hold_report:    992  mixed
    hold_report:    166  macro
    hold_report: relation  links     worst    median      best under margin   under 0
    hold_report: apart    5549     -23.0       6.4      86.6         4955       725
    hold_report: leaf     4251      12.7      19.9      94.5          242         0
    hold_report: gate      435     -10.7      17.3      58.9          158         3

A link is ``leaf`` when one clock net drives both flops, ``gate`` when the
flops hang on different leaves below the same clock gate, and ``apart``
otherwise. The chains are stitched by location after global placement,
before the tree exists, so 5,984 of the 10,235 links joined flops on
different leaves, most of them under different clock gates. On such a link
the whole clock path below the point where the branches part carries the
5% early and late derates with no reconvergence credit, and the link has no
logic to absorb it. Links inside one leaf met hold by 12.7 ps or more, so
only the margin of 15 ps made them need buffers. About 6,000 of the 8,847
buffers sat on scan links (5,079 on links alone, the rest shared with
functional loads), 166 on macro inputs alone, and the rest on functional
paths.

Fix
---

- ``flow/scan_restitch.tcl``, sourced from ``flow/cts_post.tcl`` ahead of
  hold repair, traces the chains as wired and orders the flops of each chain
  again. Members, clock, ports and the two end flops stay. Flops are grouped
  by the net that clocks them, each half of the band keeps its sweep
  direction, and the leaves follow the tree depth first, so that a link
  between leaves mostly joins branches that part low in the tree. Buffers
  left on the old links are removed.
- The chain list is rewritten (``$RESULTS_DIR/scan_chains.json`` or
  ``SCAN_CHAIN_LIST``), with a copy as ``4_scan_chains.json``. Placement
  keeps its own list as ``3_scan_chains.json``, which ``make
  check-floorplan`` now reads.
- ``HOLD_SLACK_MARGIN`` goes from 15 to 10 ps. Routing took 5 ps from the
  repaired global-route estimate in the first run (15 to +10.0 in the final
  report), sign-off read +10.8, and flat timing at the top reads about 5 ps
  worse than the block alone.

The re-stitch left 1,405 links between leaves and lengthened the scan wiring
from 16,800 to 46,100 um in all (flop to flop, Manhattan).

Results
-------

The new run (``build/pd1/r8a``) was made on the tree of commit 045977c with
this change. Sign-off ran ``--only slack,clocks,electrical`` on both
layouts, and all three checks passed on both.

.. list-table::
   :header-rows: 1

   * -
     - First run
     - Re-stitched, margin 10
   * - Stage reached
     - GDS
     - GDS
   * - Hold buffers (tree stage, after global route)
     - 8,847 + 1,284
     - 3,026 + 999
   * - Scan links between leaves
     - 5,984
     - 1,405
   * - Placed cells (no taps or fill, 150 ties included)
     - 59,492
     - 53,730
   * - Standard-cell area (um2)
     - 8,703
     - 8,241
   * - Design area, utilization
     - 12,189 um2, 57%
     - 11,727 um2, 55%
   * - Setup WNS / TNS at SS, sign-off
     - +20.5 ps / 0
     - +27.7 ps / 0
   * - Hold at FF, final report / sign-off
     - +10.0 / +10.8 ps
     - +7.7 / +8.6 ps
   * - Global-route overflow (final congestion report)
     - 21
     - 40
   * - Router violations
     - 0
     - 0

The worst hold at sign-off is now a scan link in the reciprocal divider
(``g_carry[4].held[101]`` to ``start5[60]/SI``). The trace that the
re-stitch checks itself with was seen to reject a chain with one scan input
moved to another flop's output.

Not checked here: the full sign-off, and the scan shift simulation and
equivalence of this layout (both were run on the layout of run 004).
