Release 1.4
===========

Release 1.4 is commit ``ea320b8``, built in run rel-9. It mends three defects
that showed at the ports of release 1.3's top and a flat timing check that
could not fail (design review, R34 to R37). The tile's RTL, layout settings,
databases and views are release 1.1's.

* The idle rule for ``CAL`` writes counts only the cycles in which the tiles
  move, so a write that would reach a row held in the dose map by the stall
  gets pslverr.
* The bridge's read data and error have no reset, so a read met by a core
  reset in its last pclk cycles returns the register's value or pslverr.
* The feeder holds the first row of a job started from idle for up to 32
  cycles, so the front end runs ahead of the scan and a long run of records
  without crossings no longer costs the rows 16 cycles.
* ``flat-timing-top`` compares both corners' WNS with 0 and the spread with
  100 ps, and ``flat-limits-bad`` sees it fail on four edited reports.
* The top's layout keeps each port's buffer from the later setup repair.

Port cases
----------

``make port-cases`` (``tests/ports``) checks each defect at the ports. On
release 1.3's RTL (``f73c825``) five of its six first runs fail in the
simulator and in Verilator, and on the release RTL all seven pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - ``cal_stall buffer``
     - both writes accepted, beam 60 of row 33 dose 0
     - both writes get pslverr, 0 of 8,704 beams off 255
   * - ``cal_stall pause``
     - both writes accepted, beam 60 of row 33 dose 0
     - both writes get pslverr, 0 of 8,704 beams off 255
   * - ``cal_stall none``
     - both writes accepted, every beam 255 (passes)
     - the same
   * - ``apb_reset_read sweep``
     - 86 of 341 reads return 0 without pslverr
     - 0 of 341
   * - ``row_rate_runs loaded``, ``two_jobs``, ``streamed``
     - 240 cycles from the first row to the last
     - 224

The top bench's run list takes 32.00 cycles a row in every judged case on
both RTLs. Of the cases outside it, ``slivers`` takes 32.00 (33.33 before),
``one_row_jobs`` 32.57 (33.14) and ``full_jobs`` 32.27 (unchanged). The new
case ``slivers_jobs``, four jobs of the sliver rows, takes 33.19 (34.22 on
release 1.3's RTL), so the read bound of rows that start 68 records stays
open. Partial run signoff-38 on ``7d29267`` (``lock``, ``design``, ``bench``,
``mutants``, ``coverage``) passed all five, with one surviving mutant noted,
the tile's ``strip[1]`` stuck at 1, which ``make mutant-answers`` answers. CI
(``.ci/run`` on a clean checkout of ``25d12c6``, with an empty ``HOME``) gave
12 passed in 1,636 s, and on a clean checkout of ``db721be``, the commit of
rel-9's records, 12 passed in 1,443 s.

First release runs
------------------

Run rel-7 was ``make signoff`` on a clean checkout of ``25d12c6`` from 02:38.
The tile passed its whole run (signoff-39, SIGNOFF PASS with 27 checks). The
top's whole run (signoff-40) failed ``electrical``:

::

    FAIL  electrical   12 of 13 items passed, 1413 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tlast

Placement's repair had buffered ``s_axis_tlast`` (``load_slew29492``),
``buffer_ports`` left that buffer as the port's, and the setup repair at
global route removed it with 190 other buffers. The run was stopped during
``drc``. On its build ``make flat-timing-top flat-limits-bad`` ran: the check
passed with setup +36.3 ps at SS, hold +24.9 ps at SS and +7.0 ps at FF and a
spread of 69.3 and 45.9 ps, and each of the four edited reports failed with
its own line.

Commit ``09d708a`` marks the single buffer at each port do-not-touch after
``buffer_ports`` (309 of 322 ports; the clocks, ``scan_mode`` and the eight
unread inputs have none). Run rel-8 on it stopped at the clock tree stage,
because the chain order joins the last flop of each chain to the
``scan_out`` buffer:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance output32294

Commit ``ea320b8`` releases that buffer while its input is joined and keeps
it again after.

Release run (rel-9)
-------------------

Run rel-9 is ``make signoff`` on a clean checkout of ``ea320b8`` beside the
lock folder, on 15 cores, from 04:13. It rebuilt both levels from synthesis,
made the whole sign-off runs signoff-41 (tile, SIGNOFF PASS with 27 checks,
``lock`` included) and signoff-42 (top, SIGNOFF PASS with 29 checks, ``lock``
included, with the locked bench), and ran the own checks:

::

    signoff-tile           SIGNOFF PASS dmod_tile: 27 passed (signoff-41)
    signoff-top            SIGNOFF PASS dmod_top: 29 passed (signoff-42)
    correlation-tile       layout's optimism 3.63 ps against the tile's hold margin of 10 ps
    correlation-top        layout's optimism 5.73 ps at g_tile[6].hold_q/SI (FF) against the top's margin of 6 ps
    flat-timing-top        FLAT TIMING PASS: setup +18.1 / +240.3 ps, hold +22.7 / +8.2 ps, skew 69.9 / 45.1 ps at SS / FF
    flat-timing-bad        stops without the tiles' extraction, as it must
    flat-limits-bad        hold -5.0 at FF, setup -2.0 at SS, skew 130.0 at SS and no skew at FF each fail, as they must
    scan-shift-tile        8 passed (4 chains, simulator and Verilator)
    scan-shift-top         17 passed (16 chains of 3,411 to 3,413 flops, 78 on pclk)
    reset-xcheck           2 passed
    stall-test             2 passed, stall to hold 4 cycles
    stall-workload         2 passed, 4 cycles at each of 66 gates, RTL and routed top bit-exact
    check-layout-tile      LAYOUT PASS dmod_tile, plan utilization 58.7%
    check-layout-top       LAYOUT PASS dmod_top, plan utilization 54.9%, SLVT 7.9%, spine 11.8 um
    check-keepout-grid     every shape of the grid keeps its layer's spacing from the keep-out
    check-keepout-bad      fails with one miss, an M8 VDD stripe 0.500 um from the keep-out, as it must
    check-tile-1.1         the tile's seven files equal release 1.1's
    check-tile-1.1-bad     fails on the top's files, as it must
    mutant-answers         3 passed
    handoff                both modes pass, 111 files; hold within 0.18 ps of sign-off, setup at FF 3.7 ps above it
    handoff-bad            fails on each of its four bad inputs, as it must
    sign-off: 21 passed, 0 failed

It ended at 08:07, after 3 hours and 54 minutes. The top's whole run ended
at 06:34 after 106 minutes, the time that its ``drc`` took beside the other
checks. ``runs/signoff.csv`` holds the figures that
rel-9's whole runs recorded.

The release bars followed in folders of their own, one after the other,
started once the top's whole run had ended while the own checks went on.
``dmod_tile`` SIGNOFF PASS with 28 checks (signoff-43, 06:34 to 07:07). The
top SIGNOFF PASS with 30 checks (signoff-44, 07:07 to 08:41).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (rel-6)
     - Release 1.4 (rel-9)
   * - top's own cells, synthesized / routed
     - 59,323 / 66,776
     - 59,226 / 66,977
   * - top's routed cell area (um2)
     - 11,218
     - 11,281
   * - plan utilization, routed
     - 54.8%
     - 54.9%
   * - setup at SS, sign-off (ps)
     - +42.3
     - +30.8
   * - hold at FF / TT / SS, sign-off (ps)
     - +6.9 / +14.0 / +25.4
     - +8.2 / +14.4 / +24.7
   * - flat timing: setup SS, hold SS / FF, skew SS / FF (ps)
     - +36.3, +24.8 / +7.0, 70.3 / 42.0
     - +18.1, +22.7 / +8.2, 69.9 / 45.1
   * - layout's hold optimism, largest (ps)
     - 4.56 against a margin of 6
     - 5.73 against a margin of 6
   * - static IR drop, VDD / VSS
     - 1.55% / 1.89%
     - 1.58% / 1.90%
   * - power at the typical corner, sustained workload (mW)
     - 187.7
     - 187.5

The synthesis count is that of sign-off's own synthesis; the flow's
synthesis gave 59,242 cells. The worst setup path, in sign-off (+30.8 ps)
and flat (+18.1 ps), now runs from ``s_axis_tdata[93]`` to
``u_ingest/header[0]``, an input whose port buffer the repair may no longer
size. In rel-7, whose port buffers were free, the top's own setup was
+63.4 ps and its hold at FF +7.1 ps (signoff-40). The layout's hold optimism of 5.73 ps at
``g_tile[6].hold_q`` (FF) is within the top's margin of 6 ps, and its setup
optimism of 7.33 ps at ``u_feeder/u_admit/spill_start[8]`` within the setup
margin of 10 ps.
