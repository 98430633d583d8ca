Runs
====

One row per run that decided something. Setup figures are at the SS corner with 5% OCV and 28 ps of
uncertainty, with ideal clocks before the clock tree. Hold is at the FF corner and is given only
once a clock tree exists. Cell area is the standard-cell area of the level at that stage, without
macros or blocks. Each record below the table names its runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - syn-1
     - tile
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 
     - 3,187
     - 2b3c9a7
   * - syn-2
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 55,012 cells
     - 6c5a46c
   * - place-1
     - tile
     - global placement
     - +61.2
     - 0
     - 
     - 
     - 
     - 3,614
     - f2e39ee
   * - place-2
     - top
     - global placement, density 0.60
     - -65.5
     - -224.6
     - 
     - 
     - 
     - 7,022
     - 15cc503
   * - place-3
     - top
     - global placement, density 0.60
     - -392.4
     - -2,107
     - 
     - 
     - 
     - 7,024
     - 6363dc3
   * - place-4 to place-8
     - top
     - region trials (see the record)
     - -1,137 to -597
     - 
     - 
     - 
     - 
     - 
     - 6363dc3
   * - place-9
     - top
     - global placement, density 0.72
     - -11.5
     - -44.0
     - 
     - 
     - 
     - 7,024
     - 6363dc3
   * - place-10, place-11
     - top
     - spine-head region trials (see the record)
     - -13.0, -101.1
     - -35.0, -3,332
     - 
     - 
     - 
     - 
     - 6363dc3
   * - route-1
     - tile
     - routed, GDS and views
     - +51.4
     - 0
     - +8.3
     - 0
     - 0
     - 3,834
     - 9fbb56f
   * - signoff-1
     - tile
     - whole sign-off run on route-1, failed on stale open items
     - +55.1
     - 0
     - +8.9
     - 
     - 0
     - 3,834
     - 9fbb56f
   * - route-2
     - tile
     - routed, scan enable rebuilt as a tree
     - +48.3
     - 0
     - +6.8
     - 0
     - 0
     - 3,841
     - 7d80071
   * - signoff-2
     - tile
     - whole sign-off run on route-2, passed
     - +52.3
     - 0
     - +9.0
     - 
     - 0
     - 3,841
     - 7d80071
   * - signoff-3
     - tile
     - whole sign-off run on the current tree, passed with the record check
     - +52.3
     - 0
     - +9.0
     - 
     - 0
     - 3,841
     - ebda67e
   * - place-12
     - top
     - global placement on the routed tile's views
     - -162.4
     - -1,467
     - 
     - 
     - 
     - 6,992
     - 8b0be50
   * - groute-1
     - top
     - clock tree (bound 40 ps), global route failed at adjustment 0.25
     - +14.0 (clock tree)
     - 0
     - +10.0 (clock tree)
     - 24,455
     - 
     - 7,424
     - 8b0be50
   * - groute-2
     - top
     - global route at adjustment 0.0, failed after repair
     - 
     - 
     - 
     - 67
     - 
     - 
     - 8b0be50
   * - groute-3
     - top
     - global route at 0.0, no cures against switching neighbours
     - -25.3
     - -121.9
     - +10.0
     - 0
     - 
     - 7,641
     - 8b0be50
   * - groute-4
     - top
     - clock tree bound 60 ps, global route
     - +22.0 (flat -11.6)
     - 0 (flat -11.6)
     - +10.0 (flat +9.4)
     - 0
     - 
     - 7,554
     - 8b0be50
   * - place-13
     - top
     - global placement, no regions
     - -56.2
     - -2,827.7
     - 
     - 
     - 
     - 6,971
     - ebda67e
   * - place-14
     - top
     - global placement, west and east regions
     - -421.5
     - -5,899.7
     - 
     - 
     - 
     - 
     - before d6c2bb8
   * - place-15
     - top
     - global placement, gates by their cone
     - -251.0
     - -5,699.1
     - 
     - 
     - 
     - 
     - before d6c2bb8
   * - groute-5
     - top
     - global route, failed
     - 
     - 
     - 
     - 16,576
     - 
     - 
     - before d6c2bb8
   * - groute-6
     - top
     - global route, chains across the spine, failed
     - 
     - 
     - 
     - 23,114
     - 
     - 
     - before d6c2bb8
   * - place-16
     - top
     - global placement, regions for the taps
     - -1,509.1
     - -1,550,908
     - 
     - 
     - 
     - 
     - before d6c2bb8
   * - place-17
     - top
     - global placement, region for the reset synchronizer
     - -2,759.6
     - -125,522.7
     - 
     - 
     - 
     - 
     - before d6c2bb8
   * - place-18
     - top
     - global placement, no buffers in placement
     - -308.1
     - -8,753.0
     - 
     - 
     - 
     - 6,735
     - d6c2bb8
   * - groute-7
     - top
     - clock tree and global route
     - +37.0
     - 0
     - +10.0
     - 33
     - 
     - 7,452
     - d6c2bb8
   * - route-3
     - top
     - detailed route, final, GDS, chains' bands on the wrong axis
     - +53.7
     - 0
     - +9.0
     - 
     - 0
     - 7,452
     - d6c2bb8
   * - route-4
     - top
     - detailed route, final, GDS (flat +48.3 / +9.0, skew 62.5)
     - +67.4
     - 0
     - +9.0
     - 36
     - 0
     - 7,467
     - eccaf29
   * - signoff-4
     - tile
     - whole sign-off run, SIGNOFF PASS (26 passed)
     - +52.3
     - 0
     - +9.0
     - 
     - 0
     - 3,841
     - eccaf29
   * - signoff-5
     - top
     - whole sign-off run of route-4, SIGNOFF FAIL (ir, clocks, shift slack, equiv)
     - -1,447.6 (shift)
     - 
     - +8.5
     - 
     - 0
     - 7,467
     - eccaf29
   * - route-5
     - top
     - SRAM grid, SRAM clock buffers, hold margin 15 (flat +48.3 / +9.4, skew 62.2)
     - +53.8
     - 0
     - +11.8
     - 33
     - 0
     - 7,668
     - b171326
   * - route-6
     - top
     - M8 and M9 pairs at 8.4 and 10 um (ir 3.9% on VDD)
     - +69.7
     - 0
     - +9.0
     - 
     - 0
     - 7,608
     - b171326
   * - route-7
     - top
     - M8 and M9 pairs 2 um wide at 6.3 and 6.25 um (flat +48.3 / +4.2, skew 64.8)
     - +53.7
     - 0
     - +5.6
     - 35
     - 0
     - 7,665
     - 33061d7
   * - signoff-6
     - top
     - whole run of route-5, stopped: tile scan_in pins in the inserted-port list
     - 
     - 
     - 
     - 
     - 
     - 7,668
     - b171326
   * - signoff-7
     - top
     - whole run of route-7, stopped after a stale shift-mode reset crossing
     - 
     - 
     - 
     - 
     - 
     - 7,665
     - 33061d7
   * - signoff-8
     - top
     - whole run of route-7, SIGNOFF FAIL, 28 passed, slack failed (hold -2.0 ps at SS on one input)
     - +64.3
     - 0
     - -0.02
     - 
     - 0
     - 7,665
     - a18a576
   * - correlation-1
     - both
     - route-7 and route-2 timed with the layout's and sign-off's extraction (signoff-8, signoff-4)
     - 
     - 
     - hold: layout up to +7.3 (top), +4.5 (tile) optimistic
     - 
     - 
     - 
     - 54ca221
   * - route-8
     - tile
     - outline 61.56 x 109.608 um, GDS, ECO stage (hold 9.2 to 12.0 at FF)
     - +36.3
     - 0
     - +12.0
     - 1
     - 0
     - 3,843
     - 54ca221
   * - route-9
     - top
     - full-rate feeder, outline 373.248 x 233.712 um, GDS (flat +36.3 / +12.0, skew 61.4)
     - +36.9
     - 0
     - +12.1
     - 17
     - 0
     - 9,369
     - fa65e2a
   * - signoff-9
     - tile
     - whole run of route-8: 24 checks passed; stopped during mutants, when its run folder was cleared for the release run
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 39889c9
   * - signoff-10
     - top
     - partial run of route-9 (layout, timing, power, IR): slack passes (the pending hold row was stale), electrical fails on 4 slew pins; IR 1.82% VDD, 1.67% VSS
     - +46.7
     - 0
     - +11.2
     - 
     - 
     - 9,369
     - fa65e2a
   * - correlation-2
     - top
     - route-9 against signoff-10: layout up to +8.9 (SS) and +5.8 (FF) optimistic, beyond the 8 ps margin
     - 
     - 
     - 
     - 
     - 
     - 
     - d326573
   * - route-10
     - top
     - release build (rel-1), wires bounded at 120 um, hold margin 10, GDS; ECO from +5.6 to +13.1 at FF
     - +36.1
     - 0
     - +13.1
     - 8
     - 0
     - 9,368
     - dea07b0
   * - signoff-11
     - tile
     - rel-1, whole run of route-8 on a clean checkout, SIGNOFF PASS, 26 passed
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - dea07b0
   * - signoff-12
     - top
     - rel-1, whole run of route-10, SIGNOFF PASS, 28 passed (IR 1.53% / 1.70%)
     - +36.9
     - 0
     - +12.5
     - 
     - 0
     - 9,368
     - dea07b0
   * - signoff-13
     - tile
     - rel-1, release bars, SIGNOFF PASS, 27 passed
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - dea07b0
   * - signoff-14
     - top
     - rel-1, release bars, SIGNOFF PASS, 29 passed
     - +36.9
     - 0
     - +12.5
     - 
     - 0
     - 9,368
     - dea07b0
   * - signoff-15
     - tile
     - partial run (parasitics, slack) of route-8 as rebuilt from 38c1fa7, for the hand-off's timing
     - +40.7
     - 0
     - +11.6
     - 
     - 
     - 3,843
     - 38c1fa7
   * - signoff-16
     - top
     - partial run (parasitics, slack) of the keep-out ECO of route-10, for the hand-off's timing
     - +36.9
     - 0
     - +12.5
     - 
     - 
     - 9,368
     - 38c1fa7
   * - eco-1
     - top
     - release build (rel-2), keep-out ECO of route-10: 7 M8 straps trimmed, 7 M7-M8 vias narrowed, no cell changed
     - +36.1
     - 0
     - +13.1
     - 
     - 0
     - 9,368
     - 012b81f
   * - signoff-17
     - tile
     - rel-2, whole run of route-8 on a clean checkout beside the lock, SIGNOFF PASS, 27 passed
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 012b81f
   * - signoff-18
     - top
     - rel-2, whole run of eco-1 (configuration of the ECO), SIGNOFF PASS, 30 passed (IR 1.53% / 1.70%)
     - +36.9
     - 0
     - +12.5
     - 
     - 0
     - 9,368
     - 012b81f
   * - signoff-19
     - tile
     - rel-2, release bars, SIGNOFF PASS, 28 passed
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 012b81f
   * - signoff-20
     - top
     - rel-2, release bars on eco-1, SIGNOFF PASS, 31 passed
     - +36.9
     - 0
     - +12.5
     - 
     - 0
     - 9,368
     - 012b81f
   * - pdn-1
     - top
     - grid stage with the keep-out trim, on the scan database of a build of 9c4c080: 7 M8 straps trimmed, 7 M7-M8 vias narrowed, keep-out spacing passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 9c45c43
   * - pdn-2
     - top
     - grid stage with KEEPOUT_TRIM=0 (check-keepout-bad), keep-out spacing fails with 14 M8 misses at 0.896 um, as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - 9c45c43
   * - route-11
     - top
     - queue of 36 and rotation register (43daf9d's RTL), release 1.1's flow; global route 24 overflow tracks in the spine, detailed route clean
     - +26.8
     - 0
     - +12.2
     - 24
     - 0
     - 11,078
     - 43daf9d
   * - signoff-21
     - top
     - whole run of route-11, stopped after ``lvs`` (every check up to it passed) to start the release build
     - 
     - 
     - 
     - 
     - 
     - 11,078
     - 43daf9d
   * - route-12
     - both
     - both levels from synthesis with the grid stage's keep-out trim; the tile equals rel-2's by SHA-256, plan utilization 56.5%
     - +26.8
     - 0
     - +12.2
     - 24
     - 0
     - 11,078
     - 7c5928f
   * - rel-3
     - both
     - ``make signoff`` on a clean checkout of 5c2af08, stopped after 21 minutes, in the tile's whole run, to change the hand-off SDC's reference register
     - 
     - 
     - 
     - 
     - 
     - 
     - 5c2af08
   * - signoff-22
     - tile
     - rel-4, whole run of the tile as rebuilt (equal to release 1.1's), SIGNOFF PASS, 27 passed
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - de1858e
   * - signoff-23
     - top
     - rel-4, whole run of route-12 as rebuilt, SIGNOFF PASS, 29 passed (IR 1.56% / 1.75%)
     - +48.7
     - 0
     - +11.9
     - 
     - 0
     - 11,078
     - de1858e
   * - signoff-24
     - tile
     - rel-4, release bars, SIGNOFF PASS, 28 passed
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - de1858e
   * - signoff-25
     - top
     - rel-4, release bars, SIGNOFF PASS, 30 passed
     - +48.7
     - 0
     - +11.9
     - 
     - 0
     - 11,078
     - de1858e
   * - rel-4
     - both
     - ``make signoff`` on a clean checkout of de1858e beside the lock: both whole runs SIGNOFF PASS, sign-off: 19 passed, 1 failed (``correlation-top``)
     - 
     - 
     - 
     - 
     - 
     - 
     - de1858e
   * - route-13
     - top
     - route-12 with the top's hold margin at 13 ps, from rel-4's tile and synthesis
     - +39.6
     - 0
     - +13.4
     - 
     - 0
     - 11,205
     - 9ad4429, margin 13
   * - signoff-26
     - top
     - partial run (parasitics, slack) of route-13, SIGNOFF PARTIAL; ``correlation-top`` on it passes, 9.65 ps of optimism against 13
     - +46.0
     - 0
     - +13.3
     - 
     - 
     - 11,205
     - 9ad4429, margin 13
   * - route-14
     - top
     - the job slots (four jobs over two bank rings, products side by side), from synthesis (59,323 cells) to GDS and views; final report at SS and FF
     - +34.1
     - 0
     - +13.8
     - 
     - 0
     - 11,828
     - 35fa584
   * - signoff-27
     - top
     - partial run of route-14 (design, equiv, coverage, bench, parasitics, electrical, slack, corners, rtl, mutants, exceptions, constrained, clocks, sdc), SIGNOFF PARTIAL with 14 passed
     - +37.9
     - 0
     - +13.7
     - 
     - 
     - 11,828
     - 35fa584
   * - rel-5
     - both
     - ``make signoff`` on a clean checkout of 35fa584 beside the lock: both whole runs SIGNOFF PASS, sign-off: 20 passed, 0 failed; the top equals route-14 bit for bit
     - 
     - 
     - 
     - 
     - 
     - 
     - 35fa584
   * - signoff-28
     - tile
     - whole run of rel-5's tile (release 1.1's), SIGNOFF PASS, 27 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 35fa584
   * - signoff-29
     - top
     - whole run of rel-5's top (route-14), SIGNOFF PASS, 29 checks, ``lock`` and the locked bench included
     - +37.9
     - 0
     - +13.7
     - 
     - 0
     - 11,828
     - 35fa584
   * - signoff-30
     - tile
     - release bars on rel-5's tile, SIGNOFF PASS, 28 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 35fa584
   * - signoff-31
     - top
     - release bars on rel-5's top, SIGNOFF PASS, 30 checks
     - +37.9
     - 0
     - +13.7
     - 
     - 0
     - 11,828
     - 35fa584
   * - area-1
     - top
     - release 1.2 built again from an empty build (commit 340de6c), its cells listed by ``make area-record`` at every stage
     - +34.1
     - 0
     - +13.8
     - 
     - 0
     - 11,828
     - 340de6c
   * - syn-3
     - feeder
     - the feeder alone, every module kept (``make feeder-synth``): 43,094 cells, 11,018 registers, 6,670 um2
     - -2 (estimate)
     - 
     - 
     - 
     - 
     - 6,670
     - 1230817
   * - syn-4
     - feeder
     - release 1.6's feeder alone, every module kept (``make feeder-synth``): 50,431 cells, 7,957 um2, the division queue of 60
     - +2 (estimate)
     - 
     - 
     - 
     - 
     - 7,957
     - 7ebcb85
   * - correlation-3
     - top
     - rel-5's top rebuilt, both extractions of the worst hold path compared; at a context depth of one the largest difference falls from 8.23 to 4.89 ps
     - 
     - 
     - 
     - 
     - 
     - 11,828
     - 340de6c
   * - area-2
     - top
     - delay cells for every repair, hold margin 13 ps, four threads; to GDS, final report at SS and FF
     - +25.7
     - 0
     - +13.9
     - 
     - 0
     - 11,528
     - uncommitted
   * - area-3
     - top
     - area-2 at a hold margin of 5 ps; to GDS, final report at SS and FF
     - +36.2
     - 0
     - +9.1
     - 
     - 0
     - 11,349
     - uncommitted
   * - area-4
     - top
     - area-2 with recovery of power and area after the tree; to GDS, final report at SS and FF
     - +25.8
     - 0
     - +13.9
     - 
     - 0
     - 11,524
     - uncommitted
   * - area-5
     - top
     - delay cells for hold alone, no padding in the ECO, die 385.344 um wide; to GDS, final report at SS and FF
     - +37.4
     - 0
     - +12.9
     - 
     - 0
     - 11,420
     - uncommitted
   * - area-6
     - top
     - area-5 with no padding at any stage; to GDS, final report at SS and FF
     - +20.1
     - 0
     - +13.0
     - 
     - 0
     - 11,390
     - uncommitted
   * - area-7
     - top
     - area-5 with the chains ordered on the leaves of the tree; to GDS, final report at SS and FF
     - +55.0
     - 0
     - +13.0
     - 
     - 0
     - 11,286
     - uncommitted
   * - area-8
     - top
     - area-7 extracted one layer deep, hold margin 6 ps; to GDS, final report at SS and FF
     - +36.6
     - 0
     - +7.0
     - 
     - 0
     - 11,218
     - uncommitted
   * - area-9
     - top
     - area-8 with a wire rule of 150 um; to GDS, final report at SS and FF
     - +42.1
     - 0
     - +6.2
     - 
     - 0
     - 11,227
     - uncommitted
   * - signoff-32
     - top
     - partial run of area-8 (slack, electrical, parasitics), SIGNOFF PARTIAL with 3 passed
     - +42.3
     - 0
     - +6.9
     - 
     - 
     - 11,218
     - uncommitted
   * - route-15
     - top
     - the committed flow of area-8 on eight threads, from synthesis to GDS and views; equal to area-8
     - +36.6
     - 0
     - +7.0
     - 
     - 0
     - 11,218
     - 9bdf72c
   * - signoff-33
     - top
     - partial run of route-15 (placement, structure, grid, macros, lvs, routing, ir, drc), SIGNOFF PARTIAL with 8 passed
     - 
     - 
     - 
     - 
     - 0
     - 11,218
     - 9bdf72c
   * - rel-6
     - both
     - ``make signoff`` on a clean checkout of 0dc63c6 beside the lock: both whole runs SIGNOFF PASS, sign-off: 18 passed, 2 failed (the bad cases check-keepout-bad and handoff-bad, whose bad inputs named release 1.2's outline); the top equals route-15
     - 
     - 
     - 
     - 
     - 
     - 
     - 0dc63c6
   * - signoff-34
     - tile
     - whole run of rel-6's tile (release 1.1's), SIGNOFF PASS, 27 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 0dc63c6
   * - signoff-35
     - top
     - whole run of rel-6's top (route-15), SIGNOFF PASS, 29 checks, ``lock`` and the locked bench included
     - +42.3
     - 0
     - +6.9
     - 
     - 0
     - 11,218
     - 0dc63c6
   * - signoff-36
     - tile
     - release bars on rel-6's tile, SIGNOFF PASS, 28 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 0dc63c6
   * - signoff-37
     - top
     - release bars on rel-6's top, SIGNOFF PASS, 30 checks
     - +42.3
     - 0
     - +6.9
     - 
     - 0
     - 11,218
     - 0dc63c6
   * - signoff-38
     - top
     - partial run of 7d29267 in the working tree (lock, design, bench, mutants, coverage), SIGNOFF PARTIAL with 5 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 7d29267
   * - rel-7
     - both
     - ``make signoff`` on a clean checkout of 25d12c6: the tile's whole run SIGNOFF PASS, the top's failed ``electrical`` (no buffer at ``s_axis_tlast``) and was stopped during ``drc``; flat timing and its bad cases run on its build
     - 
     - 
     - 
     - 
     - 
     - 
     - 25d12c6
   * - signoff-39
     - tile
     - whole run of rel-7's tile (release 1.1's), SIGNOFF PASS, 27 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 25d12c6
   * - signoff-40
     - top
     - whole run of rel-7's top, ``electrical`` failed (port_buffers at ``s_axis_tlast``), stopped during ``drc``
     - +63.4
     - 0
     - +7.1
     - 
     - 
     - 11,271
     - 25d12c6
   * - rel-8
     - both
     - ``make signoff`` on a clean checkout of 09d708a, stopped at the top's clock tree stage (ODB-0370 on the do-not-touch ``scan_out`` buffer)
     - 
     - 
     - 
     - 
     - 
     - 
     - 09d708a
   * - rel-9
     - both
     - ``make signoff`` on a clean checkout of ea320b8 beside the lock: both whole runs SIGNOFF PASS, sign-off: 21 passed, 0 failed
     - 
     - 
     - 
     - 
     - 
     - 
     - ea320b8
   * - signoff-41
     - tile
     - whole run of rel-9's tile (release 1.1's), SIGNOFF PASS, 27 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - ea320b8
   * - signoff-42
     - top
     - whole run of rel-9's top, SIGNOFF PASS, 29 checks, ``lock`` and the locked bench included
     - +30.8
     - 0
     - +8.2
     - 
     - 0
     - 11,281
     - ea320b8
   * - signoff-43
     - tile
     - release bars on rel-9's tile, SIGNOFF PASS, 28 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - ea320b8
   * - signoff-44
     - top
     - release bars on rel-9's top, SIGNOFF PASS, 30 checks
     - +30.8
     - 0
     - +8.2
     - 
     - 0
     - 11,281
     - ea320b8
   * - rel-10
     - both
     - ``make signoff`` on a clean checkout of a411566, stopped during the tile's whole run once a scratch sweep found the lead judged on the admission's job
     - 
     - 
     - 
     - 
     - 
     - 
     - a411566
   * - rel-11
     - both
     - ``make signoff`` on a clean checkout of f8c16be beside the lock: both whole runs SIGNOFF PASS, sign-off: 20 passed, 1 failed (``correlation-top``, 6.12 ps against the margin of 6)
     - 
     - 
     - 
     - 
     - 
     - 
     - f8c16be
   * - signoff-45
     - tile
     - whole run of rel-11's tile (release 1.1's), SIGNOFF PASS, 27 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - f8c16be
   * - signoff-46
     - top
     - whole run of rel-11's top, SIGNOFF PASS, 29 checks, ``lock`` and the locked bench included
     - +25.2
     - 0
     - +6.9
     - 
     - 0
     - 11,283
     - f8c16be
   * - signoff-47
     - tile
     - release bars on rel-11's tile, SIGNOFF PASS, 28 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - f8c16be
   * - signoff-48
     - top
     - release bars on rel-11's top, SIGNOFF PASS, 30 checks
     - +25.2
     - 0
     - +6.9
     - 
     - 0
     - 11,283
     - f8c16be
   * - rel-12
     - both
     - ``make signoff`` on a clean checkout of 7ebcb85 beside the lock: both whole runs SIGNOFF PASS, sign-off: 20 passed, 1 failed (``check-layout-top``, plan utilization 56.7% against 54)
     - 
     - 
     - 
     - 
     - 
     - 
     - 7ebcb85
   * - signoff-49
     - tile
     - whole run of rel-12's tile (release 1.1's), SIGNOFF PASS, 27 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 7ebcb85
   * - signoff-50
     - top
     - whole run of rel-12's top, SIGNOFF PASS, 29 checks, ``lock`` and the locked bench included
     - +49.7
     - 0
     - +7.1
     - 
     - 0
     - 12,795
     - 7ebcb85
   * - signoff-51
     - tile
     - release bars on rel-12's tile, SIGNOFF PASS, 28 checks
     - +40.7
     - 0
     - +11.6
     - 
     - 0
     - 3,843
     - 7ebcb85
   * - signoff-52
     - top
     - release bars on rel-12's top, SIGNOFF PASS, 30 checks
     - +49.7
     - 0
     - +7.1
     - 
     - 0
     - 12,795
     - 7ebcb85

Records:

* First synthesis at full size: syn-1 and syn-2, the choice of ``SEG_LANES`` and the feeder's area.
* Top placement: place-2 to place-9, the top's density and the spilled feeder.
* Tile, first pass to GDS and sign-off: route-1, route-2 and signoff-1 to signoff-3, the tile from global
  placement to a routed GDS and its first whole sign-off.
* Top, first clock tree and global route: place-12 and groute-1 to groute-4, the top's scan chains, clock tree
  and first global route, and its flat timing with the routed tiles.
* Top, placement regions and the first routed top: place-13 to place-18, groute-5 to groute-7, route-3 and route-4,
  the spine's overflow, the regions that cleared it, and the top from global placement to GDS.
* Whole sign-off runs of both levels: signoff-4 to signoff-8 and route-5 to route-7, the first whole runs of
  the top, their misses and the fixes to the power grid, the SRAMs' clocks and the shift constraints.
* Closure on the new outline: route-8, route-9, route-10, correlation-1 and correlation-2, signoff-9
  to signoff-14, the full-rate feeder and the outlines at 58% and 54%, class by class.
* Stall under the sustained workload: the stall-workload run on the RTL and the routed top.
* Answers to the surviving mutants: the proofs of ``make mutant-answers``.
* Keep-out ECO of the top: eco-1, the distances to the keep-out per layer before and after.
* Release 1.1: signoff-15 to signoff-20 and rel-2, the hand-off's timing and the review of release 1.0.
* Keep-out spacing at the grid stage: pdn-1 and pdn-2, the trim at the grid stage against the ECO.
* Row rate of release 1.2: where the rows' cycles went on release 1.1's RTL, the queue of 36 and the rate
  cases.
* Release 1.2: route-11 to route-14, signoff-21 to signoff-31, rel-3 to rel-5, the layout with the
  larger feeder and the job slots, its worst paths, the hand-off's reference registers, the first
  build and the release run.
* Area recovery of the top: area-1 to area-9, syn-3, correlation-3, signoff-32, signoff-33 and route-15, where the
  top's area went in release 1.2, the extraction against sign-off, and the runs that took the top from
  57.4% to 54.8%.
* Release 1.3: rel-6 and signoff-34 to signoff-37, the release run of the recovered top, its two
  failed bad cases and their mending.
* Release 1.4: signoff-38 to signoff-44 and rel-7 to rel-9, the port cases of the mended RTL, the two first
  release runs and what stopped them, and the release run.
* Release 1.5: rel-10, rel-11 and signoff-45 to signoff-48, the lead at every job's first row, the
  threshold of 146 records, the port cases, the spread of ``beam_last`` words and the release run.
* Release 1.6: syn-4, rel-12 and signoff-49 to signoff-52, the divider's loads into empty stages, the
  division queue of 60 and the lead of 192 records, the port cases of sparse, one-rectangle and random
  legal rows, and the release run.
