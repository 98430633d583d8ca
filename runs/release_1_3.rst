Release 1.3
===========

The candidate for release 1.3 is commit ``0dc63c6``, built in run rel-6. It
brings the top back to its utilization target by area recovery and a wider
outline (run record Area recovery of the top). The RTL is release 1.2's, and
the tile's RTL, layout settings, databases and views are release 1.1's.

* Hold repair at the top takes the kit's delay cells after setup repair
  without them, and the ECO pads only the ends that miss.
* The top's chains are ordered again on the clock tree's leaves, and the
  top's scan shift reads the order of the clock tree stage.
* The routed top is extracted one layer deep, and its hold margin falls from
  13 to 6 ps.
* The die is 385.344 x 233.712 um (1.65), 12.096 um wider in the west column.
* The layout check fails a routed level more than one point from its
  utilization target either way.

Release run (rel-6)
-------------------

Run rel-6 is ``make signoff`` on a clean checkout of ``0dc63c6`` beside the
lock folder, on 15 cores, from 14:54. It rebuilt both levels from synthesis
(the top equal to route-15, the tile equal to release 1.1's), made the whole
sign-off runs signoff-34 (tile, SIGNOFF PASS with 27 checks, ``lock``
included) and signoff-35 (top, SIGNOFF PASS with 29 checks, ``lock``
included, with the locked bench), and ran the own checks:

::

    signoff-tile           SIGNOFF PASS dmod_tile: 27 passed (signoff-34)
    signoff-top            SIGNOFF PASS dmod_top: 29 passed (signoff-35)
    correlation-tile       layout's optimism 3.63 ps against the tile's hold margin of 10 ps
    correlation-top        layout's optimism 4.56 ps at u_ingest/wr_data[40] (SS) against the top's margin of 6 ps
    flat-timing-top        setup +36.3 ps (SS), hold +24.8 ps (SS) and +7.0 ps (FF), skew 70.3 / 42.0 ps
    flat-timing-bad        stops without the tiles' extraction, as it must
    scan-shift-tile        8 passed (4 chains, simulator and Verilator)
    scan-shift-top         17 passed (16 chains of 3,411 to 3,413 flops, 78 on pclk)
    reset-xcheck           2 passed
    stall-test             2 passed, stall to hold 4 cycles
    stall-workload         2 passed, 4 cycles at each of 66 gates, RTL and routed top bit-exact
    check-layout-tile      LAYOUT PASS dmod_tile, plan utilization 58.7%
    check-layout-top       LAYOUT PASS dmod_top, plan utilization 54.8%, SLVT 9.4%, spine 11.8 um
    check-keepout-grid     every shape of the grid keeps its layer's spacing from the keep-out
    check-keepout-bad      FAILED: the untrimmed grid keeps 1.104 um on M8 and no longer fails
    check-tile-1.1         the tile's seven files equal release 1.1's
    check-tile-1.1-bad     fails on the top's files, as it must
    mutant-answers         3 passed
    handoff                both modes pass, 111 files; hold within 0.06 ps of sign-off, setup at FF 7.4 ps above it
    handoff-bad            FAILED: the bad abstract's obstruction was found by release 1.2's coordinates
    sign-off: 18 passed, 2 failed

It ended at 18:31, after 3 hours and 37 minutes. The tile's whole run ended
at 15:27 and the top's at 16:56, 89 minutes of which went to ``drc``.
``runs/signoff.csv`` holds the figures that rel-6's whole runs recorded.

Both failures are bad cases whose bad inputs named release 1.2's outline.
``check-keepout-bad`` ran the grid stage without its keep-out trim and
expected the M8 VDD straps at 0.896 um from the keep-out, but on the wider
die pdngen ends them 1.104 um away, so the untrimmed grid passes the check.
``handoff-bad`` moved the abstract's obstruction ``RECT 328.248 0 373.248
188.712`` into the keep-out, and on the new die that rectangle is
``340.344 0 385.344 188.712``, so the bad abstract equalled the good one. The
commits after ``0dc63c6`` mend both: the keep-out case draws an M8 VDD stripe
0.5 um from the keep-out on a copy of the grid's DEF, and the hand-off case
moves the obstruction whatever the die's width and stops if none moved. On
rel-6's build the first fails with one miss at 0.500 um and the second with
``M1 rectangle 340.344 0 385.344 190 reaches into the keep-out``, as they
must. No whole ``make signoff`` has run on the mended commit, so the
release is not signed off by one run of one commit.

The release bars followed, each in a folder of its own and one after the
other, started once the top's whole run had ended while the own checks went
on.

``dmod_tile`` SIGNOFF PASS with 28 checks (signoff-36, 16:56 to 17:26) and
the top SIGNOFF PASS with 30 checks (signoff-37, 17:26 to 19:03).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (rel-5)
     - Release 1.3 (rel-6)
   * - top's own cells, synthesized / routed
     - 59,323 / 74,566
     - 59,323 / 66,776
   * - top's routed cell area (um2)
     - 11,828
     - 11,218
   * - hold cells of the top
     - 10,014 (801.6 um2)
     - 2,139 (169.2 um2)
   * - outline (um), die area (um2)
     - 373.248 x 233.712, 87,232.5
     - 385.344 x 233.712, 90,059.5
   * - plan utilization, routed
     - 57.4%
     - 54.8%
   * - setup at SS, sign-off (ps)
     - +37.9
     - +42.3
   * - hold at FF / TT / SS, sign-off (ps)
     - +13.7 / - / +32.6
     - +6.9 / +14.0 / +25.4
   * - flat timing: setup SS, hold SS / FF, skew SS / FF (ps)
     - +21.4, +29.7 / +10.4, 66.3 / 41.5
     - +36.3, +24.8 / +7.0, 70.3 / 42.0
   * - layout's hold optimism, largest (ps)
     - 8.23 against a margin of 13
     - 4.56 against a margin of 6
   * - static IR drop, VDD / VSS
     - 1.58% / 1.76%
     - 1.55% / 1.89%
   * - power at the typical corner, sustained workload (mW)
     - 188.3
     - 187.7

Sign-off's hold at FF fell from +13.7 to +6.9 ps with the margin, which is
what the margin is for. The worst hold at FF in flat timing is +7.0 ps, and
inside the tiles +12.0 ps. VSS drops 1.89% at a macro clock buffer of the
dose buffer (359.2, 187.4 um), which moved 12 um east with the east column
against the unchanged bump grid, within the top's 2.5%. The power is that of
sign-off's ``power`` check at the typical corner on the sustained workload;
151.3 mW of it is the SRAMs' model.
