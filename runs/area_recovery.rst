Area recovery of the top
========================

Release 1.2 grew the top's own logic from 47,347 to 59,323 cells in
synthesis on release 1.1's outline, and its routed plan utilization came to
57.4% against the target of 54%. The layout check then failed a routed level
only below its target, so the miss went unreported. Release 1.3 takes the
area out where the repairs put it, widens the die in the west column, and the
check now fails a routed level more than one point from its target either
way. On release 1.2's top it reads::

    plan_utilization_pct 57.4
    MISS plan_utilization_pct 57.4 is more than 1.0 point from 54
    LAYOUT FAIL dmod_top: 1 misses

The RTL and the tile are unchanged.

Where the area went (area-1)
----------------------------

Run area-1 is commit ``340de6c``, whose design and flow are release 1.2's,
built again from an empty build. ``make area-record`` lists every cell of each
stage's database with its unit and, for a hold cell, the class of the path
it repairs; ``runs/area_release_1_2.rpt`` is its output. A register keeps its
module's path in its name. A gate of the flat synthesis or a repair cell is
counted with the unit of the first named cell that its output reaches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after it
     - Area after it (um2)
     - Added (um2)
   * - synthesis, with the scan flops
     - 59,323
     - 10,413.6
     -
   * - placement repair (slew, capacitance, wire length)
     - 62,207
     - 10,645.4
     - +231.8
   * - scan stitching (scan enable tree, port buffers)
     - 62,639
     - 10,707.3
     - +61.9
   * - clock tree and its repair
     - 71,361
     - 11,594.7
     - +887.4
   * - global-route repair
     - 72,286
     - 11,661.3
     - +66.6
   * - ECO
     - 74,566
     - 11,827.9
     - +166.6

Hold cells were the growth. Of the 1,414 um2 added after synthesis, 801.6 um2
were 10,014 hold buffers (6,793 at the clock tree, 945 at global route and
2,276 in the ECO), all of them BUFx2 and BUFx4, since the platform bars the
kit's delay cells with every fractional drive. The rest was the clock tree
(1,060 cells, 172.0 um2), the placement's slew and capacitance buffers (2,315
cells, 228.3 um2), setup repair (1,672 cells, 158.2 um2), the scan enable tree
(339 cells, 82.0 um2) and port buffers (20.3 um2). The 120 um wire rule added
91 cells (9.0 um2).

By the class of path, read at the pins at both ends of each chain of hold
cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - scan SI, flop to flop
     - 5,823
     - 454.7
   * - inside the top's functional logic
     - 3,348
     - 272.7
   * - into SRAM pins, the chain ending at the pin
     - 489
     - 43.8
   * - ports
     - 216
     - 18.5
   * - from the tiles' pins
     - 138
     - 12.0
   * - into the tiles' pins
     - 0
     - 0

Counted by the pins they reach within eight cells, 2,532 hold cells (215.6
um2) lie on paths into the SRAMs, most of them ahead of the write data and
address gates, so the functional class above holds most of them. The ECO
padded ends that met the margin too: 52 ends below 13 ps took 2,276 cells.
Of the 5,758 gates that the repairs resized, 4,925 ended no larger than
synthesis had made them and 833 larger.

Of the top's own area the feeder holds 70% (the edge setup with the division
queue 2,345.7 um2, the edge table 1,474.2, the divider 1,397.7, the transform
925.4), the spine's taps 915.6, the ingest 771.9 and the register file 695.8
um2.

Two findings explain the scan class:

* A chain is stitched by location before the clock tree. On area-2 (below),
  of its links, those
  between two flops on one leaf of the tree met hold at FF without a cell nine
  times in ten (9,856 of 10,803), and those between leaves needed one seven
  times in ten (3,749 of 5,277). The tree's leaves spread their arrivals by
  a few tens of picoseconds, and a scan link has no logic to cover that.
* The hold margin of 13 ps came from the layout's extraction reading hold up
  to 12.2 ps better than sign-off's, most recently on the SI of the spine tap
  ``g_tile[5].dose_q[5]`` (the SI of a top flop, not a tile pin).

Extraction against sign-off (correlation-3)
-------------------------------------------

Run correlation-3 rebuilt rel-5's top (equal to it) and compared both
extractions of the worst path at FF, ``dose_q[7]/QN`` to ``dose_q[5]/SI``
through 31.5 um of M2 along the spine.

.. list-table::
   :header-rows: 1

   * - Element
     - Layout (ps)
     - Sign-off (ps)
     - Effect on slack (ps)
   * - QN delay (13.65 against 10.66 fF of load)
     - 54.73
     - 47.85
     - +6.87
   * - SI hold time (slew 75.1 against 63.1 ps)
     - 1.74
     - 3.04
     - +1.30
   * - wire to SI
     - 0.28
     - 0.23
     - +0.05
   * - clock, launch and capture together
     -
     -
     - 0.00
   * - slack
     - 44.75
     - 36.52
     - +8.23

The net's resistance agreed (1,650 against 1,661 ohm), and so did its pins.
Its capacitance did not: 12.61 against 9.62 fF, of which 4.65 against 2.42 fF
to ground. Fitted over 77,700 nets, the layout's extractor reads 232 aF/um on
M2 against sign-off's 185 and 158 on M3 against 142, while M4 to M7 agree
within 7%. Taking the power grid out of the extraction moved M2 only to 218.
At a context depth of one layer M2 agrees within 1%, and on the same database
the largest hold difference fell from 8.23 to 4.89 ps at SS and 4.05 ps at
FF. The tiles' own pins were never the cause: their 2,496 endpoints differ by
0.52 ps on average and by 1.93 ps at most among those within 50 ps of a miss.
The source of the extra M2 capacitance in the layout's extractor is not known.

The runs
--------

Each run below starts from area-1's databases and builds the top again from
its floorplan, with the changes named. Runs area-2 to area-9 ran on four
threads each, side by side. The main build of the committed flow on eight
(route-15) gave area-8's figures exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top cell area (um2)
     - Hold cells (on SI)
     - Plan utilization
     - Setup / hold FF in the layout (ps)
   * - area-1
     - release 1.2
     - 11,827.9
     - 10,014 (5,823)
     - 57.4%
     - +34.1 / +13.8
   * - area-2
     - delay cells for every repair, margin 13 ps
     - 11,528.3
     - 7,411 (4,987)
     - 57.0%
     - +25.7 / +13.9
   * - area-3
     - area-2 at a margin of 5 ps (not correlated)
     - 11,349.2
     - 4,721 (2,405)
     - 56.8%
     - +36.2 / +9.1
   * - area-4
     - area-2 and recovery of power and area after the tree
     - 11,523.6
     - 7,414 (4,962)
     - 57.0%
     - +25.8 / +13.9
   * - area-5
     - delay cells for hold alone, no padding in the ECO, the wider die
     - 11,419.5
     - 4,952 (2,842)
     - 55.1%
     - +37.4 / +12.9
   * - area-6
     - area-5 with no padding at any stage
     - 11,390.3
     - 4,503 (2,611)
     - 55.0%
     - +20.1 / +13.0
   * - area-7
     - area-5 and the chains ordered on the leaves
     - 11,286.4
     - 2,696 (552)
     - 54.9%
     - +55.0 / +13.0
   * - area-8
     - area-7, extraction one layer deep, margin 6 ps
     - 11,217.6
     - 2,139 (348)
     - 54.8%
     - +36.6 / +7.0
   * - area-9
     - area-8 with a wire rule of 150 um
     - 11,227.3
     - 2,135 (348)
     - 54.9%
     - +42.1 / +6.2

Release 1.3 takes area-8. What each step gained and why:

* The kit's delay cells (HB1xp67 to HB4xp67) replaced two to four buffers each
  on a hold path (area-2, 300 um2). Freed for every repair, they also became
  setup buffers and port buffers, so the flow frees them for hold repair
  alone, after setup repair.
* In the ECO, hold repair now pads only the ends that miss the margin. Ends
  that met it had taken 2,276 to 2,488 cells in the ECO before. Padding at the
  clock tree and global route stays: without it (area-6) the ECO had more ends
  to mend and setup fell to +20.1 ps for 29 um2.
* Each chain is stitched again after the tree, leaf by leaf, the leaves in the
  order the stitching first reached them (``flow/scan_order.tcl``). Links
  between leaves fell from 5,333 to 1,517, and hold cells on SI from 2,842 to
  552 (area-7, 133 um2). The chains' order is written to the clock tree stage's
  ``chains.txt``, which the top's scan shift reads. With the old order file
  the shift fails on all 17 chains, as it must; with the new one all 17 pass.
* The routed top is extracted one layer deep (correlation-3), and the hold
  margin falls to 6 ps, one above the 5 ps that ``make correlation-top``
  derived on area-8 (largest difference 4.56 ps at SS and 3.39 ps at FF
  against the partial sign-off run signoff-32). That saved another 69 um2.
* The outline widened by 12.096 um in the west column (floorplan notes,
  section Release 1.3's top).

Directions that did not pay:

* Recovery of power and area on paths with slack, after the tree's repair
  (area-4), saved 4.7 um2: the repairs had already chosen the smallest drive
  for most gates they resized. A scripted downsizing stage on the routed
  database was therefore not built.
* A wire rule of 150 um in place of 120 (area-9) changed nothing: placement
  found 864 long wires and added 3,049 buffers either way, since those buffers
  repair slew and capacitance. The rule stays at 120 um.
* The division queue's entries hold kind, slot, index, the clamped ya and
  x_start, the direction, the sign, the dividend and the divisor, 88 bits, and
  each field is read by the divider, the first-row stage or the restart, so no
  field could be dropped without moving logic. The RTL is unchanged.

What limits the figure
----------------------

At 54.0% the top's own routed cells would be 10,481 um2, 67 um2 over its
synthesized netlist of 10,413.6 um2. On area-8 the layout adds 804 um2 after
synthesis: the slew and capacitance buffers (256), the clock tree (173), setup
repair (161), hold (169), the scan enable tree (88), port buffers (19) and the
wire rule (9), less 70 um2 that resizing took out of the logic. The top's plan utilization of 54.8% lies within the
point that the check allows, and 54.0% needs a smaller netlist, mainly in
the edge setup's queue (3,168 flops) and the edge table (3,052), which the
row rate sets.

Not checked
-----------

* Runs area-2 to area-9 were judged by the layout's own figures. Only area-8
  had a partial sign-off run (signoff-32: slack, electrical and parasitics,
  setup +42.3 ps, hold +6.9 ps), and route-15, equal to it, a second one
  (signoff-33: placement, structure, grid, macros, LVS, routing, IR and DRC,
  all passed). The release run judges the rest.
* The tile keeps the default extraction depth, because its databases must stay
  release 1.1's. Its correlation (3.63 ps in rel-5) is within its margin.
* The setup difference at the top's ports grew with the shallower extraction,
  up to 16.4 ps optimistic at ``scan_out[14]`` on area-8, more than the setup
  margin of 10 ps (constraints notes, Margins and correlation).
