Run 006: first whole sign-off, and the power grid's via stacks
===============================================================

The first whole ``signoff run`` read the routed layout of the first flow
run (the tree of commit 31339f8, eight lanes, before the hold work of runs
002 to 005), copied to ``build/snap1`` so that other runs could go on in
``build/flow``. It took about 14 minutes with ``-j 8``.

Twenty-seven checks passed, among them bench, gatesim, coverage, mutants,
equiv, rtl, crossings, slack, clocks, electrical, routing, lvs, power and
ir. Two failed::

    FAIL  drc          3 of 5 items passed, 742 s
            fail rule/M6.W.2: 164 of 'Max. vertical width of M6 : 640nm' at (121.15, 47.86) ...; stock blocks have none
            fail rule/V7.M7.EN.1: 16 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (126.55, 48.64) ...; stock blocks have none
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vrs_sampler: run once with --record, and commit it

Diagnosis
---------

Every marker lay on a stacked via from an M5 strap up to an M8 strap. The
M8 straps are 1.6 um wide, so the generator filled the whole crossing with
cuts and left M6 pads 0.054 x 1.536 um, more than the 0.64 um that M6 allows
across its direction, and M7 pads without the enclosure that V7 needs. The
record check fails until a run is recorded, which is done on the final
layout.

Fix
---

``flow/pdn.tcl`` limits the M5 to M8 stacks to six rows of cuts. We rebuilt
the same tree with that change alone in a separate checkout and ran
``--only drc,ir``:

.. list-table::
   :header-rows: 1

   * -
     - Full stacks
     - Six rows
   * - DRC markers (beyond the stock blocks' classes)
     - 180
     - 0
   * - Static drop, worst rail
     - 1.71% (12.0 mV)
     - 2.71% (19.0 mV)

The drop rose with the fewer cuts and stays under the 3% limit, with little
to spare. More cuts in columns, or a wider M5 strap, would win it back; we
have not tried either.
