Release 1.6
===========

Release 1.6 is commit ``7ebcb85``, built in run rel-12. It mends two
row-rate defects of release 1.5 that showed at the top's ports in jobs that
meet every condition of the rate (design review, R39 and R40). The tile's
RTL, layout settings and views are release 1.1's.

* The division queue and the lead were sized for runs of 64 records without
  crossings, but a row of few active edges may hold up to 63 such records
  before or after its edges, so runs of up to 126 are legal. The queue now
  holds 60 entries, and the first row of a job waits until the fetch unit
  has asked for 192 of its records (after idle also 32 held cycles at least,
  64 at most; behind another job not at all for a job of more than 64
  records a row on average).
* Every divider stage and the first row unit moved on one enable, so an
  empty stage held through a stall of the admission reached it in the
  middle of a window and left a slot of the ring free. Each stage now also
  loads while it or a stage after it is empty.

Port cases
----------

The new cases run each job four times, with the bridge taking the ``run``
write on each core cycle modulo 4 after the reset. On the run list of
``make port-cases``, in the simulator and in Verilator with the same lines:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 (``043bf68``), at offsets 0 to 3
     - Release 1.6 (``7ebcb85``)
   * - ``row_rate_long_runs`` ``sparse_row``
     - 232, 232, 232, 232 (first interval 40)
     - 224 at every offset
   * - ``row_rate_long_runs`` ``one_rectangle``
     - 236, 236, 232, 236
     - 224
   * - ``row_rate_long_runs`` ``alternating``
     - 236, 236, 236, 232
     - 224
   * - ``row_rate_sparse_rows`` ``shuffled`` (0x9e3779b8)
     - 228, 232, 228, 228
     - 224
   * - ``row_rate_sparse_rows`` ``seed_9e3a95b9``, ``seed_f01dbf29``
     - 236 at every offset
     - 224
   * - ``row_rate_sparse_rows`` ``seed_c381e88f``, ``seed_4e6f5a94``,
       ``seed_75491bc3``
     - 232 to 236
     - 224
   * - ``row_rate_mixed_rows`` ``seed_f5bb9188``, ``seed_4227de21``
     - 228 to 232
     - 224
   * - ``row_rate_mixed_rows`` ``seed_06839eb9``, ``seed_442e3d43``
     - 224
     - 224

The seeds of ``row_rate_sparse_rows`` were picked from a scratch sweep of 400
seeds on release 1.5, in which 57 seeds lost 4 to 12 cycles at one offset or
more, and those of ``row_rate_mixed_rows`` from 500 seeds, of which 4 did.
The eleven runs of release 1.5 still pass, and the listed misses of the top
bench keep their figures or better (``make row-rate-misses``): ``slivers``
32.00, ``slivers_jobs`` 33.19, ``full_jobs`` 32.00 (32.27 before) and
``one_row_jobs`` 32.57. The feeder bench's figures are unchanged, and the
top bench's run list stays at 32.00 cycles a row in every judged case.

The listed miss ``row_rate_rows_without_edges`` ``tall`` (``make
port-misses``) has rows without an active edge of their own. It takes 268
cycles at every offset on release 1.5 and 248, 248, 248 and 252 on release
1.6, against 224 (design review, R41).

Sizing the queue and the lead
-----------------------------

Both sizes were tried in scratch copies of the RTL on the port bench, with
jobs of eight random rows drawn from full rows (edges first or last, or
shuffled), rows of 8 active edges and 56 records without crossings, rows of
one rectangle or of one edge with the records without crossings before or
after it, and shuffled rows, alone and behind a random first job of up to
eight rows (some of 68 or 80 records), each at a random run offset. On
release 1.5 such jobs took more than 224 cycles in 51 of 300 single jobs and
59 of 400 second jobs.

.. list-table::
   :header-rows: 1

   * - Queue, lead
     - Random jobs late
     - ``two_jobs``
     - Top bench misses (``slivers_jobs``, ``full_jobs``, ``one_row_jobs``)
   * - 67, lead 150, 165, 174 records (no idle minimum)
     - 320, 283 and 127 of 800
     - not run
     - 33.93, 32.27, 33.14
   * - 67, lead 180, 192, 210 (no idle minimum)
     - 0 of 800 each, 0 of 3,100 more at 180
     - 224
     - 33.93, 32.27, 33.14
   * - 67, lead 146 to 180 behind every job, idle minimum 32
     - not run
     - not run
     - 33.19 at 146, 33.48 at 160, 33.63 at 170, 33.78 at 180; 32.00; 32.57
   * - 40, lead and idle rule as released
     - 81 of 600
     - 48 32 32 32 32 32 32
     - not run
   * - 44
     - 191 of 4,500
     - 44 32 32 32 32 32 32
     - not run
   * - 48
     - 0 of 12,600
     - 40 32 32 32 32 32 32
     - 33.19, 32.00, 32.57
   * - 52
     - 0 of 1,800 (lead 180)
     - 36 (224 with lead 180)
     - 33.19, 32.80, 32.57 (32.00 for ``full_jobs`` with lead 180)
   * - 56
     - 0 of 1,800
     - 224
     - 33.19, 32.27, 32.57
   * - 60, as released
     - 0 of 1,800
     - 224
     - 33.19, 32.00, 32.57

The lead of 192 is the first row's 64 records, the 63 that may stand before
the next row's first edge and the 50 asked for in the 25 cycles from a
request to the admission (177), with 15 to spare. Without the idle minimum
of 32 cycles ``one_row_jobs`` took 33.14, and with a wait behind jobs of more
than 64 records a row ``slivers_jobs`` took up to 33.78. A queue of 48 covers
the run of 95 records that can follow a full queue, and ``two_jobs``, two
rated jobs back to back, needs 56 so that the second job's lead is built
before the first job's last rows end. The queue was set to 60. Its cost is in
the layout below.

Layout and sign-off
-------------------

Run rel-12 is ``make signoff`` on a clean checkout of ``7ebcb85`` beside the
lock folder, on 15 cores, from 20:55. Both levels were rebuilt from
synthesis. The tile's seven files equal release 1.1's. Before the release,
the top's synthesis had stopped on the queue's bits, over the synthesis
tool's default memory limit, which ``tools/`` raises. The whole runs and the own checks:

::

    signoff-tile           SIGNOFF PASS dmod_tile: 27 passed (signoff-49)
    signoff-top            SIGNOFF PASS dmod_top: 29 passed (signoff-50)
    correlation-tile       layout's optimism 3.63 ps against the tile's hold margin of 10 ps
    correlation-top        layout's optimism 5.70 ps at g_tile[0].x_q[16]/D (FF) against the top's margin of 6 ps
    flat-timing-top        FLAT TIMING PASS: setup +36.3 / +245.9 ps, hold +21.6 / +2.9 ps, skew 87.2 / 59.0 ps at SS / FF
    flat-timing-bad        stops without the tiles' extraction, as it must
    flat-limits-bad        hold -5.0 at FF, setup -2.0 at SS, skew 130.0 at SS and no skew at FF each fail, as they must
    scan-shift-tile        8 passed (4 chains, simulator and Verilator)
    scan-shift-top         17 passed (16 chains of 3,546 to 3,548 flops, 78 on pclk)
    reset-xcheck           2 passed
    stall-test             2 passed, stall to hold 4 cycles
    stall-workload         2 passed, 4 cycles at each of 66 gates, RTL and routed top bit-exact
    check-layout-tile      LAYOUT PASS dmod_tile, plan utilization 58.7%
    check-layout-top       FAILED: plan utilization 56.7% is more than 1.0 point from 54, SLVT 8.9%, spine 11.8 um
    check-keepout-grid     every shape of the grid keeps its layer's spacing from the keep-out
    check-keepout-bad      fails on the stripe 0.5 um from the keep-out, as it must
    check-tile-1.1         the tile's seven files equal release 1.1's
    check-tile-1.1-bad     fails on the top's files, as it must
    mutant-answers         3 passed
    handoff                both modes pass, 111 files; hold within 0.04 ps of sign-off, setup at FF 4.13 ps above it
    handoff-bad            fails on each of its four bad inputs, as it must
    sign-off: 20 passed, 1 failed

It ended at 23:08, after 2 hours and 14 minutes. Both levels' layouts were
done at 20:58, the tile's whole run took 14 minutes and the top's 59 (21:13
to 22:12). ``runs/signoff.csv``
holds the figures that rel-12's whole runs recorded.

``check-layout-top`` fails because the top's own routed cells grew from
11,283 to 12,794.5 um2 with the queue, and the plan utilization from 54.9%
to 56.7%. The die stayed at 385.344 x 233.712 um, since even the locked
ceiling of 92,000 um2 would leave it at about 55.4% (floorplan notes,
Release 1.6's top). The item is open in ``signoff/pending``
(``top_utilization``). The check stops at that miss before it measures the
final DEF against the keep-out, so that measurement, ``scripts/keepout_spacing.py``
on rel-12's final DEF, was run by hand after the run: every shape keeps its
layer's spacing, the nearest 1.104 um away on M8 and 1.000 um on M9. In rel-11 ``correlation-top`` had failed at 6.12 ps;
on the new layout the largest difference is 5.70 ps, within the margin, so
the item ``correlation_top_hold_margin`` is closed without a change of the
margin.

The release bars followed in folders of their own, one after the other,
started once the top's whole run had ended while the own checks went on.
``dmod_tile`` SIGNOFF PASS with 28 checks (signoff-51, 22:12 to 22:27). The top SIGNOFF PASS with 30 checks (signoff-52, 22:27 to 23:29).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (rel-11)
     - Release 1.6 (rel-12)
   * - top's own cells, synthesized / routed
     - 59,863 / 67,317
     - 67,027 / 75,567
   * - top's routed cell area (um2)
     - 11,283
     - 12,794.5
   * - plan utilization, routed
     - 54.9%
     - 56.7%
   * - setup at SS, sign-off (ps)
     - +25.2
     - +49.7
   * - hold at FF / TT / SS, sign-off (ps)
     - +6.9 / +13.6 / +16.7
     - +7.1 / +13.1 / +24.0
   * - flat setup at SS, flat hold at SS / FF (ps)
     - +20.5, +10.1 / +6.3
     - +36.3, +21.6 / +2.9
   * - skew at SS / FF, flat (ps)
     - 66.2 / 41.8
     - 87.2 / 59.0
   * - SLVT share of the top's cells
     - 7.3%
     - 8.9%
   * - IR drop, VDD / VSS
     - 1.59% / 1.89%
     - 1.71% / 1.90%
   * - power, top with tiles and SRAMs (mW)
     - 187.5
     - 191.5

The worst setup path at SS is now the stream's port path from
``s_axis_tdata[108]`` to the ingest's header register, and the first row
unit's product path of release 1.5 no longer leads. The flat skew grew by
21 ps at SS and stays within the limit of 100 ps.

Not checked
-----------

* No proof bounds the runs after rows without an active edge of their own;
  ``row_rate_rows_without_edges`` stays a listed miss.
* The queue and lead sizes rest on the port bench's sweeps of random legal
  rows, not on a proof. The sweeps drew rows from a fixed set of shapes.
* The feeder bench's figures were run in both simulators; the top bench in
  both, and the row record (``make row-rate-record``) in the simulator, all on
  ``7ebcb85``'s RTL.
