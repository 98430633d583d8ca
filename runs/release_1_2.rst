Release 1.2
===========

Release 1.2 is commit ``35fa584``, built and signed off in run rel-5. It
changes the top's RTL for the row rate twice: the queue of 36 divisions and
the rotation register (run record Row rate of release 1.2), and the four job
slots over the two bank rings (same record, section Job slots). It moves the
keep-out trim of the top's supply grid into the grid stage (run record
Keep-out spacing at the grid stage), has the hand-off's SDC count its port
budgets from the register that sign-off counts from, and sets the top's hold
margin to 13 ps. The tile's RTL and layout settings are release 1.1's.

A first build of 1.2, commit ``de1858e`` in run rel-4, passed both whole
sign-off runs, but ``make correlation-top`` failed in it and ``full_jobs``
stayed 5.33 cycles a row above its bound. It is superseded, and the sections
after Release run (rel-5) record it.

Release run (rel-5)
-------------------

Run rel-5 is ``make signoff`` on a clean checkout of ``35fa584`` beside the
lock folder, on 15 cores, from 02:29. It rebuilt both levels from synthesis
in 6 minutes (the top equal to route-14, the tile equal to release 1.1's),
made the whole sign-off runs signoff-28 (tile, SIGNOFF PASS with 27 checks,
``lock`` included) and signoff-29 (top, SIGNOFF PASS with 29 checks, ``lock``
included, with the locked bench), and ran the own checks:

::

    signoff-tile           SIGNOFF PASS dmod_tile: 27 passed (signoff-28)
    signoff-top            SIGNOFF PASS dmod_top: 29 passed (signoff-29)
    correlation-tile       layout's optimism 3.63 ps against the tile's hold margin
    correlation-top        layout's optimism 8.23 ps at g_tile[5].dose_q[5]/SI (FF) against the top's margin of 13 ps
    flat-timing-top        setup +21.4 ps (SS), hold +29.7 ps (SS) and +10.4 ps (FF), skew 66.3 / 41.5 ps
    flat-timing-bad        stops without the tiles' extraction, as it must
    scan-shift-tile        8 passed (4 chains, simulator and Verilator)
    scan-shift-top         17 passed (16 chains of 3,411 to 3,413 flops, 78 on pclk)
    reset-xcheck           2 passed
    stall-test             2 passed, stall to hold 4 cycles
    stall-workload         2 passed, 4 cycles at each of 66 gates, RTL and routed top bit-exact
    check-layout-tile      LAYOUT PASS dmod_tile, plan utilization 58.7%
    check-layout-top       LAYOUT PASS dmod_top, plan utilization 57.4%, SLVT 9.6%, spine 11.8 um
    check-keepout-grid     every shape of the grid keeps its layer's spacing from the keep-out
    check-keepout-bad      fails on the untrimmed grid, as it must
    check-tile-1.1         the tile's seven files equal release 1.1's
    check-tile-1.1-bad     fails on the top's files, as it must
    mutant-answers         3 passed
    handoff                both modes pass, 111 files; every corner within 1.4 ps of sign-off
    handoff-bad            every bad case fails, as it must
    sign-off: 20 passed, 0 failed

It ended at 06:13, after 3 hours and 44 minutes. The tile's whole run ended at
03:00, the top's took the 92 minutes after it, and the hand-off with its bad
cases took about an hour at the end. ``runs/signoff.csv`` holds the figures that rel-5's
whole runs recorded.

The release bars followed, each in a folder of its own and one after the
other, started once the top's whole run had ended while the own checks went
on: ``dmod_tile`` SIGNOFF PASS with 28 checks (signoff-30, 04:33 to 05:05)
and the top SIGNOFF PASS with 30 checks (signoff-31, 05:05 to 06:47).

The top of rel-5 against the first build:

.. list-table::
   :header-rows: 1

   * - Top
     - rel-4 (first build)
     - rel-5 (release 1.2)
   * - sign-off's setup at SS / hold at FF / hold at SS (ps)
     - +48.7 / +11.9 / +30.1
     - +37.9 / +13.7 / +32.6
   * - flat setup at SS / hold at FF (ps)
     - +26.8 / +8.5
     - +21.4 / +10.4
   * - cells, synthesis / routed
     - 55,904 / 68,897
     - 59,323 / 74,566
   * - cell area (um2), plan utilization
     - 11,078, 56.5%
     - 11,828, 57.4%
   * - layout's hold optimism against sign-off (ps)
     - 12.20 (margin 10)
     - 8.23 (margin 13)
   * - IR drop VDD / VSS, power
     - 1.56% / 1.75%, 186.6 mW
     - 1.58% / 1.76%, 188.3 mW

The worst setup paths of signoff-29 at SS run from the stream's header
beat into the ingest's header register: ``s_axis_tdata[95]`` to
``u_ingest/header[13]`` at +37.9 ps. The port budget puts the input 375 ps
after the reference register's clock, and the beat's row and edge counts are
then reduced (OR4, two OR5) and gate the capture enable of the 119 header
flops. The worst path of route-14's final report inside the top is the
divider's remainder from stage 7 to stage 8, +34.1 ps in the layout's view.
The worst hold at FF, +13.7 ps, is a scan path between two header flops of
the ingest (``header[43]`` to ``header[8]``, SI).

Layout with the larger feeder
-----------------------------

route-11 laid the top out with the queue of 36 and the rotation register,
on release 1.1's flow and outline. route-12 rebuilt both levels from
synthesis with the grid stage's trim, and the release build rel-4 repeated
route-12 bit for bit (equal DEF, netlist and SPEF of both levels by
SHA-256). The tile of route-12 and rel-4 equals release 1.1's tile of rel-2
in its DEF, netlist, SPEF, LEF and three Liberty views (``make
check-tile-1.1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (release 1.1)
     - route-12 (release 1.2)
   * - top's own cells, synthesized / routed
     - 47,347 / 59,065
     - 55,904 / 68,897
   * - flops
     - 13,010
     - 15,470
   * - routed cell area (um2)
     - 9,368
     - 11,078
   * - plan utilization, routed
     - 54.5%
     - 56.5%
   * - global route overflow
     - 8 tracks
     - 24 tracks, in the spine
   * - setup at SS / hold at FF, layout's final report (ps)
     - +36.1 / +13.1
     - +26.8 / +12.2

The outline is unchanged at 373.248 x 233.712 um, since the plan's
utilization rose above its 54% with the same core and the west column
routed without a violation. The global route's overflow lies in the spine
between x = 135 and 298 um, and detailed routing clears it. The closest
setup paths are in the feeder design notes (section Open points).

Hand-off reference registers
----------------------------

Release 1.1's check read shift hold at SS 8.0 ps below sign-off's. ``make
handoff-arrivals`` on rel-2's files showed the cause (integration notes,
section Port budgets in the shift mode)::

    ARRIVAL top shift SS: mean of 6860 of 13026 registers 380.92 ps, nearest u_feeder/u_divider/g_stage[0].g_divide.remainder_q[1]$_DFFE_PP_/CLK 380.92 ps
    ARRIVAL top shift SS: shift reference u_feeder/u_setup/slot[0][58]$_DFFE_PP_/CLK 382.05 ps, +1.12 ps from the mean
    ARRIVAL top shift SS: sign-off reference u_feeder/u_setup/slot[1][73]$_DFFE_PP_/CLK 390.98 ps, +10.06 ps from the mean
    ARRIVAL top shift SS: hold 15.00 ps
    ARRIVAL top shift SS: with scan_en free, mean of 12944 registers 390.90 ps

``scan_en`` holds every clock gate's SE pin at 1 in the shift mode, the open
timer then passes no edge through the gates, and the hand-off's copy of the
SDC took its mean over the 6,860 registers outside them. Sign-off took it
over all 12,944. The copy now lifts that case analysis while the helper
measures. Run on rel-2's files in the shift mode it names
``u_feeder/u_setup/ya[1][25]`` (390.51 ps at SS), 0.47 ps from sign-off's
register, where it named ``slot[0][58]`` before.

On route-12's own extraction the two means of the shift mode at SS stand
11.3 ps apart (357.27 ps over 9,320 registers and 368.60 ps over 15,404),
against 9.9 ps on release 1.1's, because the queue's registers lie outside
the gates. Release 1.1's copy would have put release 1.2's shift hold about
10 ps below sign-off's, at the check's limit.

With the copy of release 1.2, rel-4's hand-off SDCs name
``u_feeder/u_setup/slot[35][56]`` for ``clk_core`` in the shift mode, one of
the queue's new registers, from the mean over all 15,404 registers of which
9,320 keep their clock under the case analysis.

In rel-4 the hand-off check passes in both modes. Each corner's figures in
the session of all corners equal those of its own session, and every figure
lies within 4.3 ps of sign-off's, the widest gap being functional setup at FF
(+250.39 ps against the tile's +246.11 ps). Shift hold at SS reads +28.98 ps
against sign-off's +30.09 ps, 1.11 ps apart, where release 1.1's stood 8.0 ps
apart. ``make handoff-arrivals`` on rel-4's files::

    ARRIVAL top shift SS: mean of 9320 of 15486 registers 359.82 ps, nearest u_feeder/u_fetch/out_word[80]$_DFFE_PP_/CLK 359.82 ps
    ARRIVAL top shift SS: shift reference u_feeder/u_setup/slot[35][56]$_DFFE_PP_/CLK 369.68 ps, +9.87 ps from the mean
    ARRIVAL top shift SS: sign-off reference u_ingest/header[23]$_DFFE_PP_/CLK 370.92 ps, +11.10 ps from the mean
    ARRIVAL top shift SS: hold 28.98 ps
    ARRIVAL top shift SS: with scan_en free, mean of 15404 registers 371.63 ps

The copy's register arrives 1.24 ps before sign-off's. Release 1.1's copy
would have counted from a register near 359.82 ps, about 11 ps before
sign-off's.

Release run (rel-4)
-------------------

The first build is commit ``de1858e``. Run rel-4 is ``make signoff`` on a clean
checkout of it beside the lock folder, on 15 cores, from 21:42. It rebuilt
both levels from synthesis (the tile equal to release 1.1's, the top equal
to route-12), made the whole sign-off runs signoff-22 (tile, SIGNOFF PASS
with 27 checks, ``lock`` included) and signoff-23 (top, SIGNOFF PASS with 29
checks, ``lock`` included), and ran the own checks:

::

    signoff-tile           SIGNOFF PASS dmod_tile: 27 passed (signoff-22)
    signoff-top            SIGNOFF PASS dmod_top: 29 passed (signoff-23)
    correlation-tile       layout's optimism 3.63 ps against the tile's hold margin
    correlation-top        FAILED: 12.20 ps at g_tile[7].dose_q[5]/SI against the top's margin of 10 ps
    flat-timing-top        setup +26.8 ps (SS), hold +31.2 ps (SS) and +8.5 ps (FF), skew 65.3 / 44.1 ps
    flat-timing-bad        stops without the tiles' extraction, as it must
    scan-shift-tile        8 passed (4 chains, simulator and Verilator)
    scan-shift-top         17 passed
    reset-xcheck           2 passed
    stall-test             2 passed, stall to hold 4 cycles
    stall-workload         2 passed, 4 cycles at each of 66 gates, RTL and routed top bit-exact
    check-layout-tile      LAYOUT PASS dmod_tile
    check-layout-top       LAYOUT PASS dmod_top, plan utilization 56.5%, keep-out spacing kept
    check-keepout-grid     every shape of the grid keeps its layer's spacing from the keep-out
    check-keepout-bad      fails on the untrimmed grid (M8 VDD at 0.896 um), as it must
    check-tile-1.1         the tile's seven files equal release 1.1's
    check-tile-1.1-bad     fails on the top's files, as it must
    mutant-answers         3 passed
    handoff                both modes pass, 111 files
    handoff-bad            every bad case fails, as it must
    sign-off: 19 passed, 1 failed

It ended at 00:59, after 3 hours and 17 minutes. The tile's whole run ended at
22:13, and the top's took the 80 minutes after it.

The release bars followed, each in a folder of its own and one after the
other, started once the top's whole run had ended while the own checks went
on: ``dmod_tile`` SIGNOFF PASS with 28 checks (signoff-24) and the top
SIGNOFF PASS with 30 checks (signoff-25), 88 minutes.

An earlier release build, rel-3 on commit ``5c2af08``, was stopped after 21
minutes, in the tile's whole run, once the estimate above showed that the
hand-off check would reach its limit in the shift mode. signoff-21, a whole
run of route-11, was stopped after ``lvs`` to start it.

Correlation of the top
----------------------

``make correlation-top`` failed in rel-4::

    corner endpoints near wns_signoff_ps wns_layout_ps mean_diff_ps p99_diff_ps max_diff_ps worst_endpoint
    slow 34138 13168 30.02 30.71 0.80 2.10 12.20 g_tile[7].dose_q[5]$_DFF_P_/SI
    fast 34138 29230 11.91 12.19 0.49 3.36 7.94 g_tile[7].dose_q[5]$_DFF_P_/SI
    layout_optimism_ps 12.20
    derived_margin_ps 13
    the layout's extraction is up to 12.20 ps more optimistic than sign-off's, beyond its margin of 10 ps

At that scan input of a segment tap the layout reads the data 8.3 ps later
and the clock 4.0 ps earlier than sign-off does, so its hold slack is
+54.14 ps against sign-off's +41.94 ps. Every other endpoint within 50 ps of
a miss stays within the margin (the 99th percentile is 2.1 ps). Sign-off's
own hold of the top is +11.9 ps at FF and +30.1 ps at SS, so no path misses,
but the layout's margin no longer covers its extraction at every endpoint.
With a hold margin of 13 ps, the derived margin, the top's flow gave
route-13. Its partial sign-off run signoff-26 (parasitics and slack) and
``make correlation-top`` on it read 9.65 ps of optimism at the same endpoint,
+46.0 ps of setup at SS and +13.3 ps of hold at FF. Main carries that margin
after release 1.2. It has had no whole sign-off run, and release 1.2 keeps
the margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Top
     - route-12 (release 1.2)
     - route-13 (margin 13 ps)
   * - layout's setup at SS / hold at FF (ps)
     - +26.8 / +12.2
     - +39.6 / +13.4
   * - sign-off's setup at SS / hold at FF (ps)
     - +48.7 / +11.9 (signoff-23)
     - +46.0 / +13.3 (signoff-26)
   * - cells
     - 68,897
     - 70,335
   * - layout's optimism against sign-off (ps)
     - 12.20
     - 9.65

What failed or went unchecked
-----------------------------

* In the first build (rel-4), ``correlation-top`` failed, above. In rel-5,
  with the top's margin of 13 ps, it passes.
* ``full_jobs`` and ``one_row_jobs`` stay above the read bound of 32.00, at
  their stream bounds of 32.25 and 33.00 (32.27 and 33.14), and ``slivers``
  at its read bound; they are listed in ``signoff/pending`` and run by
  ``make row-rate-misses`` only.
* The feeder alone was not synthesized again, so its unit table keeps
  release 1.1's cell counts for the edge setup and the fetch, and none for
  the job slots.
* In the shift mode an open timer leaves the registers behind the clock
  gates untimed, so chip integration's sessions of the views do not time
  them. Sign-off does.
* The route-14 layout and its partial run signoff-27 were made before rel-5
  from the same RTL and settings; rel-5 repeats route-14's top.
