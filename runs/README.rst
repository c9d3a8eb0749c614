Runs
====

One row for each run that decided something; the record of each is the
file of the same number. Timing is sign-off's where sign-off ran, else the
flow's final report. Setup is at SS, hold at FF, both with extracted
parasitics. Overflow is the global router's in the final congestion report;
DRC counts sign-off's markers beyond the classes that stock blocks show, or
the router's violations where sign-off's DRC did not run (marked r). Cells
are placed standard cells without taps and fill; area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Lanes
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - 4752d68
     - 6 to 12
     - synthesis
     - 0 to 15 (estimate)
     -
     -
     -
     -
     - 43,131 to 56,734
     - 5,763 to 7,236
   * - 002
     - 31339f8
     - 8
     - GDS
     - +20.5
     - 0
     - +10.8
     - 21
     - 0 r
     - 59,492
     - 8,703
   * - 002
     - 045977c + flow
     - 8
     - GDS
     - +27.7
     - 0
     - +8.6
     - 40
     - 0 r
     - 53,730
     - 8,241
   * - 003
     - 045977c + flow
     - 8
     - GDS
     - +23.5
     - 0
     - +4.5
     - 35
     - 0 r
     - 52,173
     - 8,109
   * - 005
     - 271c629 + flow
     - 8
     - GDS
     - +23.9
     - 0
     - +6.1
     - 5
     - 0 r
     - 51,069
     - 8,038
   * - 005
     - 271c629 + flow
     - 7
     - GDS
     - +26.9
     - 0
     - +6.8
     - 4
     - 0 r
     - 48,955
     - 7,731
   * - 006
     - 31339f8
     - 8
     - sign-off
     - +20.5
     - 0
     - +10.8
     - 21
     - 180
     - 59,492
     - 8,703
   * - 006
     - 271c629 (grid fix)
     - 8
     - sign-off drc, ir
     -
     -
     -
     -
     - 0
     -
     -
   * - 007
     - a9af0de
     - 7
     - sign-off, PASS
     - +26.9
     - 0
     - +6.8
     - 4
     - 0
     - 48,955
     - 7,731
   * - 008
     - 8f3d91a, run 007 layout
     - 7
     - sign-off, PASS
     - +26.9
     - 0
     - +6.8
     - 4
     - 0
     - 48,955
     - 7,731
   * - 009
     - 6090d35, clean checkout
     - 7
     - make signoff, PASS
     - +26.9
     - 0
     - +6.8
     - 4
     - 0
     - 48,955
     - 7,731
   * - 010
     - 8a0e9b2, clean checkout
     - 7
     - make signoff, outline goal, PASS
     - +26.9
     - 0
     - +6.8
     - 4
     - 0
     - 48,955
     - 7,731
   * - 011
     - run 010 layout
     - 7
     - closure report
     - +26.9
     - 0
     - +6.8
     - 4
     -
     - 48,955
     - 7,731
   * - 012
     - run 010 views
     - 7
     - views read back
     -
     -
     -
     -
     -
     -
     -
   * - 013
     - run 010 layout, ECO round
     - 7
     - sign-off of the layout checks, PASS but goals (bench left out)
     - +26.9
     - 0
     - +8.6
     -
     - 0
     - 49,002
     - 7,733
   * - 014
     - 4f71180 (release 1.0), clean checkout
     - 7
     - make signoff --release, PASS
     - +26.9
     - 0
     - +6.8
     - 4
     - 0
     - 48,955
     - 7,731
   * - 015
     - 5309af5 and the 1.1 views, ECO 1 on the 1.0 layout
     - 7
     - make signoff-1.1 --record, PASS
     - +26.9
     - 0
     - +9.3
     -
     - 0
     - 49,003
     - 7,734
   * - 016
     - 08eb084 (release 1.1), clean checkout, both releases
     - 7
     - make signoff --release, PASS for 1.0 and 1.1
     - +26.9
     - 0
     - +6.8 (1.0), +9.3 (1.1)
     -
     - 0
     - 48,955 (1.0), 49,003 (1.1)
     - 7,731 (1.0), 7,734 (1.1)
   * - 017
     - 2175464, release 1.1 layout with the grade's SDCs
     - 7
     - 1.0 GHz layout timed at 0.909 ns
     - -64.1
     -
     - +9.3
     -
     -
     - 49,003
     - 7,734
   * - 018
     - 2175464 + grade files (layout 1)
     - 7
     - GDS; sign-off slack, power, ir
     - +20.0
     - 0
     - +5.1
     -
     - 0 r
     - 50,658
     - 7,922
   * - 018
     - as 1 + register-file grid with halo (layout 2), failed
     - 7
     - GDS; sign-off slack, power, ir: drop 4.03% at TT
     - +31.1
     - 0
     - +7.9
     -
     - 0 r
     -
     -
   * - 018
     - d3ae37e (layout 3)
     - 7
     - GDS; sign-off power, ir: drop 1.50% at TT, 1.84% at SS
     -
     -
     -
     -
     - 0 r
     - 50,298
     - 7,890
   * - 018
     - ed17ce4 (layout 4)
     - 7
     - GDS; sign-off slack, power, ir at SS
     - +21.5
     - 0
     - +3.7
     -
     - 0 r
     - 49,972
     - 7,854
   * - 018, 019
     - b336dfe (layout 5)
     - 7
     - make signoff-1.2, all passed but record; then --record
     - +22.7
     - 0
     - +11.4
     - 42
     - 0
     - 51,423
     - 7,971
   * - 020
     - e2d70d2 (release 1.2), clean checkout, three releases
     - 7
     - make signoff --release, PASS for 1.0, 1.1 and 1.2
     - +26.9 (1.0, 1.1), +22.7 (1.2)
     - 0
     - +6.8 (1.0), +9.3 (1.1), +11.4 (1.2)
     -
     - 0
     - 48,955 (1.0), 49,003 (1.1), 51,423 (1.2)
     - 7,731 (1.0), 7,734 (1.1), 7,971 (1.2)
   * - 021
     - be00ff8 + scripts of run 021
     - 7
     - clock skew of the grade and 1.0 by stage (no layout); grade view read-back
     - +22.7 (grade)
     - 0
     - +11.4 (grade)
     -
     -
     - 51,423 (grade)
     - 7,971 (grade)
   * - 022
     - 6b2a3dd (release 1.3), three spare layouts
     - 7
     - spare stage, sign-off PASS with --record
     - +24.6, +26.9, +26.7
     - 0
     - +8.2, +6.0, +6.7
     - 0 (routed from scratch)
     - 0
     - 50,617
     - 7,865
   * - 023
     - 6b2a3dd (release 1.3), clean checkout, four releases
     - 7
     - make signoff --release: PASS for 1.0 to 1.3; make stopped at the 1.3 floorplan check (Makefile fault, fixed in f5230df)
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3)
     - 0
     - +6.8, +9.3, +11.4, +6.7
     - 0 (1.3 from scratch)
     - 0
     - 48,955, 49,003, 51,423, 50,617
     - 7,731, 7,734, 7,971, 7,865
   * - 024
     - 654c9ed (release 1.3 and the Makefile fix), clean checkout, four releases
     - 7
     - make signoff --release: PASS for 1.0 to 1.3 and every own check, exit 0; probe of spare flops off the port registers' leaves (not kept)
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3)
     - 0
     - +6.8, +9.3, +11.4, +6.7
     - 0 (1.3 from scratch)
     - 0
     - 48,955, 49,003, 51,423, 50,617
     - 7,731, 7,734, 7,971, 7,865
   * - 025
     - 02718da (release 1.4, in the tree; records in c8f7d1b)
     - 7
     - metal-only ECO 2 on release 1.3, three layouts; sign-off --record PASS for 1.4, own checks pass
     - +26.7
     - 0
     - +9.45
     - 0 (from scratch)
     - 0
     - 50,617
     - 7,865
   * - 026
     - 02718da, clean checkout, five releases; 1.4 finished with 8b00faa
     - 7
     - make signoff --release: PASS for 1.0 to 1.3 (130 min), stop in 1.4's results copy on a Makefile fault; with 8b00faa, make signoff-1.4 PASS and every own check (38 min); CI 12.4 min
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3, 1.4)
     - 0
     - +6.8, +9.3, +11.4, +6.7, +9.45
     - 0 (1.3 and 1.4 from scratch)
     - 0
     - 48,955, 49,003, 51,423, 50,617, 50,617
     - 7,731, 7,734, 7,971, 7,865, 7,865
   * - 027
     - d8c9095, clean checkout, five releases
     - 7
     - make signoff --release: PASS for 1.0, 1.1, 1.2, 1.3 and 1.4 without a stop, every own check (162 min, exit 0); CI 13.6 min
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3, 1.4)
     - 0
     - +6.8, +9.3, +11.4, +6.7, +9.45
     - 0 (1.1, 1.3 and 1.4 from scratch)
     - 0
     - 48,955, 49,003, 51,423, 50,617, 50,617
     - 7,731, 7,734, 7,971, 7,865, 7,865
   * - 028
     - ebcf463, release 1.5
     - 7
     - three layouts of release 1.4's function with gated macro clocks; sign-off of the third: PASS at 51.22 mW at TT (1.4: 65.37), every own check
     - +25.5 (first +34.3, second +22.6)
     - 0
     - +12.0 (first +5.7, with the hold round +14.5; second +14.6)
     - 0 from scratch at 0%; 45 at 25% (1.4: 2); the flow's global route 108 tracks
     - 0
     - 50,815
     - 7,871
   * - 029
     - ebcf463, clean checkout, six releases
     - 7
     - make signoff --release: PASS for 1.0 to 1.5 without a stop, every own check (175 min, exit 0); every final DEF equal to the released one; CI 10.3 min
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3, 1.4), +25.5 (1.5)
     - 0
     - +6.8, +9.3, +11.4, +6.7, +9.45, +12.0
     - 0 (1.1, 1.3, 1.4 and 1.5 from scratch)
     - 0
     - 48,955, 49,003, 51,423, 50,617, 50,617, 50,815
     - 7,731, 7,734, 7,971, 7,865, 7,865, 7,871
   * - 030
     - 1d45f6b, release 2.0
     - 7
     - the column slot: two floorplans compared at global route, probes on release 1.5's clock and overflow, a trial layout for the spare plan, two layouts; sign-off of the second: PASS at 51.69 mW at TT, register skew 29.3 ps; the view read-back fails at SS on six ports
     - +22.4 (first +22.4)
     - 0
     - +14.1 (first +9.1, below the goal)
     - 0 from scratch at 0%; the flow's global route 1 track (1.5: 108)
     - 0
     - 52,050
     - 8,034
   * - 031
     - 1d45f6b, clean checkout, seven releases
     - 7
     - make signoff --release: PASS for 1.0 to 1.5 and 2.0, each with its own checks, in two streams after 1.0 and 1.1; every final DEF equal to the released one; stopped at release 1.5's macro tables (about 150 min) when the session ended, so 1.5's and 2.0's tables and view checks did not run here; CI 11.3 min on 16739c4
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3, 1.4), +25.5 (1.5), +22.4 (2.0)
     - 0
     - +6.8, +9.3, +11.4, +6.7, +9.45, +12.0, +14.1
     - 0 from scratch (1.1, 1.3, 1.4, 1.5 and 2.0)
     - 0
     - 48,955, 49,003, 51,423, 50,617, 50,617, 50,815, 52,050
     - 7,731, 7,734, 7,971, 7,865, 7,865, 7,871, 8,034
   * - 032
     - 052e25f, release 2.0
     - 7
     - the register skew trim after the tree and driver-timed views, release 2.0 laid out again: sign-off PASS at 51.68 mW at TT, register skew 20.5 ps (run 030: 29.3); the column view read-back passes at SS and FF; the finder places 29 of 30 delay cells
     - +23.1
     - 0
     - +14.2
     - 0 from scratch at 0%; the flow's global route 4 tracks
     - 0
     - 51,943
     - 8,015
   * - 033
     - 7f9374b, clean checkout, seven releases
     - 7
     - make signoff --release, every step in 165 min: PASS for 1.0 to 1.5 and 2.0 with their own checks, tables and view checks; every final DEF equal to the released one, release 2.0's views equal to views/2.0; a first attempt at 052e25f stopped at release 1.0's FF view, whose reset arcs' two clock groups came in the other order (7f9374b sorts them)
     - +26.9 (1.0, 1.1), +22.7 (1.2), +26.7 (1.3, 1.4), +25.5 (1.5), +23.1 (2.0)
     - 0
     - +6.8, +9.3, +11.4, +6.7, +9.45, +12.0, +14.2
     - 0 from scratch (1.1, 1.3, 1.4, 1.5 and 2.0)
     - 0
     - 48,955, 49,003, 51,423, 50,617, 50,617, 50,815, 51,943
     - 7,731, 7,734, 7,971, 7,865, 7,865, 7,871, 8,015
   * - 034
     - c3ed638, releases 1.6 and 2.1
     - 7
     - ECO 4 (the brick receiver's batch end) laid out for both parts: release 1.6 on release 1.5's flow, PASS; release 2.1 in four layouts (release 2.0's pin stage moved 264 pins; release 2.0's spare plan left 32 cells beyond 30 um; the trim took back every step above its slew limit; a hold buffer lay 31.7 um from the nearest DFF spare), PASS on the fourth with register skew 18.4 ps and the finder placing 30 of 30; views written as release 2.0's; make signoff and CI moved onto the current parts
     - +30.1 (1.6), +31.1 (2.1)
     - 0
     - +11.4, +10.1
     - 0 from scratch; the flow's global route 27 tracks (1.6), 1 (2.1)
     - 0
     - 50,414, 50,398
     - 7,871, 7,905
   * - 035
     - ce608d7, clean checkout, three current parts
     - 7
     - make signoff --release, every step in 111 min: PASS for 1.6, 2.1 and 1.2 with their own checks, tables and view checks; release 2.1's final DEF equal to run 034's, every view equal to views/1.6, views/2.1 and views/1.2; CI 27.4 min on ce608d7 beside it
     - +30.1 (1.6), +31.1 (2.1), +22.7 (1.2)
     - 0
     - +11.4, +10.1, +11.4
     - 0 from scratch (1.6, 2.1)
     - 0
     - 50,414, 50,398, 51,423
     - 7,871, 7,905, 7,971
