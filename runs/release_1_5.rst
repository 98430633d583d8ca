Release 1.5
===========

Release 1.5 is commit ``f8c16be``, built in run rel-11. It mends a row-rate
defect of release 1.4 that showed at the top's ports (design review, R38),
brings the integration notes up to the current release, and allows for the
spread of a job's ``beam_last`` words in the rate's definition. The tile's
RTL, layout settings and views are release 1.1's.

* The feeder held the first row of a job for the lead only after idle. Rows
  of more than 64 records and overflow passes spend the lead without the
  feeder going idle, so a job behind them that met every condition of the
  rate lost 4 to 16 cycles at its first long run of records without
  crossings. The first row of a job behind another job now waits while the
  fetch unit has asked for fewer than 146 of the job's records.
* The specification allows a job's first and last ``beam_last`` words to lie
  up to 4 cycles further apart than 32 a row, because a row leaves on the
  dose buffer's four-cycle write slots (top notes, section Dose path).

Port cases
----------

The port case ``row_rate_after_lead`` times the eight rows of
``row_rate_runs`` as a second job, loaded with ``run`` low behind a first
job. On the run list of ``make port-cases``:

.. list-table::
   :header-rows: 1

   * - First job
     - Release 1.4 (``254cf20``)
     - Release 1.5 (``f8c16be``)
   * - six rows of 80 records (``wide_rows``)
     - 48 32 32 32 32 32 32, 240 cycles
     - 224
   * - a row of 64 records and a row of 40 active edges (``pass``)
     - 40 32 32 32 32 32 32, 232 cycles
     - 224
   * - seven rows of 68 records (``slivers``)
     - 36 32 32 32 32 32 32, 228 cycles
     - 224
   * - the same eight rows (``kept``)
     - 224
     - 224

Both simulators give the same lines. The top bench's run list stays at
32.00 cycles a row in every judged case, and the listed misses keep their
figures: ``slivers`` 32.00, ``slivers_jobs`` 33.19, ``full_jobs`` 32.27 and
``one_row_jobs`` 32.57 (``make row-rate-misses``).

Finding the threshold
---------------------

The wait compares the fetch unit's record index with a constant. At the first
row of the rate job, release 1.4's fetch unit had asked for 152 records
behind the job's own eight rows and for 114, 130 and 132 behind the three
first jobs that spent the lead. The constant was tried in scratch copies of
the feeder, on 14 combinations of the four first jobs and five orders of the
rate job's rows, on the top bench's run list and misses, and on scratch top-bench cases of three jobs
of eight full rows in four orders, streamed:

* unregistered at 142 and 144, ``wide_rows`` took 228 cycles;
* unregistered at 146 and 148, every variant took 224, and the run list,
  the misses and the scratch cases kept their figures;
* registered (a cycle late, so two records higher) at 148 and 152, the
  scratch cases of rated jobs streamed behind rated jobs rose from 32.00 to
  32.17, held for 4 cycles at a job boundary.

The first version of the mend (``342000b``, registered at 144) compared the
fetch unit's slot with the admission's current job. A scratch sweep of the
port bench with jobs of 4, 1, 1 and 4 sparse rows found the first job 20
cycles over 32 a row: when the ticket's job has one row, the admission
already works on the next job, so the fetch unit looked short of the lead.
Commit ``e9ca107`` compares the ticket's own slot, unregistered, and that job
takes 96 cycles for its 3 intervals. Run rel-10, ``make signoff`` on a clean
checkout of ``a411566``, was stopped during the tile's whole run once this
was found.

Spread of the ``beam_last`` words
---------------------------------

A sweep of 1,100 runs of a scratch copy of the port bench (two to four jobs
of 2 to 8 rows of full-height rectangles, each row shuffled with its own
seed, all loaded before ``run``) gave every job 0 or 4 cycles over 32 a row
on the mended feeder, as on release 1.4's. The 4 comes from the dose
buffer's write slot, and a job boundary lost at most one cycle of the
feeder in these runs (the fetch unit's read of the next job's start item).

The same scratch bench found one job that meets the rate's conditions and
misses it: four sparse rows (8 active edges and 56 records without
crossings each) and then four full rows, each row shuffled, take 228 cycles
against 224, on release 1.4's feeder and on release 1.5's. The admission has
no ticket for 5 cycles before the fifth row. It is the port case
``row_rate_sparse_rows``, a listed miss (``make port-misses``, design review
R39, ``signoff/pending``); its cause is not confirmed.

Release run (rel-11)
--------------------

Run rel-11 is ``make signoff`` on a clean checkout of ``f8c16be`` beside the
lock folder, on 15 cores, from 12:54. Both levels were rebuilt from
synthesis. The tile's seven files equal release 1.1's, and the top's layout
stages took about 10 minutes. The whole runs and the own checks:

::

    signoff-tile           SIGNOFF PASS dmod_tile: 27 passed (signoff-45)
    signoff-top            SIGNOFF PASS dmod_top: 29 passed (signoff-46)
    correlation-tile       layout's optimism 3.63 ps against the tile's hold margin of 10 ps
    correlation-top        FAILED: layout's optimism 6.12 ps at g_tile[0].x_q[188]/D (SS) against the top's margin of 6 ps
    flat-timing-top        FLAT TIMING PASS: setup +20.5 / +242.8 ps, hold +10.1 / +6.3 ps, skew 66.2 / 41.8 ps at SS / FF
    flat-timing-bad        stops without the tiles' extraction, as it must
    flat-limits-bad        hold -5.0 at FF, setup -2.0 at SS, skew 130.0 at SS and no skew at FF each fail, as they must
    scan-shift-tile        8 passed (4 chains, simulator and Verilator)
    scan-shift-top         17 passed (16 chains of 3,411 to 3,413 flops, 78 on pclk)
    reset-xcheck           2 passed
    stall-test             2 passed, stall to hold 4 cycles
    stall-workload         2 passed, 4 cycles at each of 66 gates, RTL and routed top bit-exact
    check-layout-tile      LAYOUT PASS dmod_tile, plan utilization 58.7%
    check-layout-top       LAYOUT PASS dmod_top, plan utilization 54.9%, SLVT 7.3%, spine 11.8 um
    check-keepout-grid     every shape of the grid keeps its layer's spacing from the keep-out
    check-keepout-bad      fails with one miss, an M8 VDD stripe 0.500 um from the keep-out, as it must
    check-tile-1.1         the tile's seven files equal release 1.1's
    check-tile-1.1-bad     fails on the top's files, as it must
    mutant-answers         3 passed
    handoff                both modes pass, 111 files; hold within 0.87 ps of sign-off but 5.27 ps above it in shift at SS
    handoff-bad            fails on each of its four bad inputs, as it must
    sign-off: 20 passed, 1 failed

It ended at 16:17, after 3 hours and 23 minutes. The tile's whole run took
about 35 minutes and the top's about 74 (to 14:46). ``runs/signoff.csv`` holds the
figures that rel-11's whole runs recorded.

``correlation-top`` compares the layout's extraction with sign-off's at every
hold endpoint near the worst. At SS the layout reads ``g_tile[0].x_q[188]/D``
at +46.20 ps and sign-off at +40.08 ps, 6.12 ps apart, where the top's hold
margin is 6 ps; the check derives a margin of 7 ps. Sign-off's own hold keeps
+6.9 ps at FF, +13.6 ps at TT and +16.7 ps at SS. In rel-9 the largest
difference was 5.73 ps, at FF. Raising the margin to 7 ps needs a new layout
and a new whole run, which were not made; the item is open in
``signoff/pending`` (``correlation_top_hold_margin``).

In the hand-off check the shift mode at SS reads hold 5.27 ps above
sign-off's (+21.97 against +16.70 ps). Sign-off's worst hold at SS, in both
modes, is the port path from ``scan_in[8]`` to ``g_tile[6].x_q[81]``, a
spine tap register on the gated clock ``tap_gclk``, which an open timer
leaves untimed in the shift mode (integration notes, Port budgets in the
shift mode). In rel-9 every hand-off hold figure lay within 0.18 ps of
sign-off's.

The release bars followed in folders of their own, one after the other,
started once the top's whole run had ended while the own checks went on.
``dmod_tile`` SIGNOFF PASS with 28 checks (signoff-47, 14:46 to 15:16). The
top SIGNOFF PASS with 30 checks (signoff-48, 15:16 to 16:49).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (rel-9)
     - Release 1.5 (rel-11)
   * - top's own cells, synthesized / routed
     - 59,226 / 66,977
     - 59,863 / 67,317
   * - top's routed cell area (um2)
     - 11,281
     - 11,283
   * - plan utilization, routed
     - 54.9%
     - 54.9%
   * - setup at SS, sign-off (ps)
     - +30.8
     - +25.2
   * - hold at FF / TT / SS, sign-off (ps)
     - +8.2 / +14.4 / +24.7
     - +6.9 / +13.6 / +16.7
   * - flat timing: setup SS, hold SS / FF, skew SS / FF (ps)
     - +18.1, +22.7 / +8.2, 69.9 / 45.1
     - +20.5, +10.1 / +6.3, 66.2 / 41.8
   * - layout's hold optimism, largest (ps)
     - 5.73 against a margin of 6
     - 6.12 against a margin of 6
   * - static IR drop, VDD / VSS
     - 1.58% / 1.90%
     - 1.59% / 1.89%
   * - power at the typical corner, sustained workload (mW)
     - 187.5
     - 187.5

The synthesis count is that of sign-off's own synthesis; the flow's
synthesis gave 59,879 cells. The worst setup path in sign-off (+25.2 ps)
runs from ``u_feeder/u_start/steps_1[8]`` to ``product_1[25]``, a product of
the first row unit, and flat (+20.5 ps) through the divider's
``g_stage[10]`` to ``g_stage[11]``. The lead's compare is not among the
closest paths. The port path of rel-9 (``s_axis_tdata[93]`` to
``u_ingest/header[0]``, +30.8 ps) is no longer the worst.

What was not run
----------------

* The threshold's margin is small on both sides (section Finding the
  threshold), and no proof bounds the lead a rated job needs.
* The one-cycle loss at a job boundary behind the 4-cycle allowance was seen
  in 1,100 runs, not proved.
* No gate-level simulation of the new compare was run beyond sign-off's own
  ``gatesim`` of the top.
