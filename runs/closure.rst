Closure on the new outline
==========================

Runs: correlation-1, route-8 (tile), route-9 (top), signoff-9 (tile, whole), signoff-10 (top,
partial), and the release runs route-10 and signoff-11 to signoff-14 (run record Whole sign-off
runs of both levels).

The first full pass (route-7, signoff-8) left one hold path, a half-rate feeder and outlines under
their utilization targets. The feeder was rebuilt for the full row rate and both levels were laid
out again on outlines derived from their routed areas (physical plan, section Outline). Each class
of sign-off check was then worked down on the new layout. This record gives, class by class, the
failing lines, the cause, the fix and the figures before and after.

Setup and hold
--------------

Before (signoff-8, route-7)::

    FAIL  slack  33 of 39 items passed
          fail hold/func/SS: -0.002002 ns (at least 0), s_axis_tdata[103] to
            u_ingest/header[103]$_DFFE_PP_/D; 2 of 25552 endpoints miss

The input's budget counts from the register nearest the mean clock arrival, and the capture
register of this input is clocked 45 ps after it, so the path needs that much delay. The layout
read its budgets before each stage's parasitics, took a reference register 6 ps from sign-off's and
read +11.0 ps at SS where sign-off read -2.0 ps. Timed again with the constraints read after the
parasitics, one corner a session, the same database read +0.61 ps with the layout's extraction and
-2.58 ps with sign-off's (run correlation-1).

Fixes: every stage after the clock tree reads the port budgets again once its parasitics are in;
the hold margin comes from the correlation of the two extractions (8 ps at the top, against the 15
ps before; the tile keeps 10); an ECO stage extracts the routed database and repairs what is still
below the margins, with the rest locked.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - route-7 / signoff-8
     - route-9 / signoff-10
     - release
   * - top setup, SS, sign-off
     - +64.3
     - +46.7
     - +36.9 (signoff-12)
   * - top hold, SS / TT / FF, sign-off
     - -2.0 / -0.3 / -0.02
     - +29.1 / +19.3 / +11.2
     - +23.0 / +16.9 / +12.5 (signoff-12)
   * - top hold at FF, layout before / after the ECO
     -
     - +7.6 / +12.1
     - +5.6 / +13.1
   * - tile setup / hold, sign-off
     - +52.3 / +9.0 (signoff-4)
     - +40.7 / +11.6 (signoff-9)
     - +40.7 / +11.6 (signoff-11)

Flat timing across the hierarchy
--------------------------------

No miss in either run. ``make flat-timing-top`` times the routed top with every tile copy's
netlist and extraction, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - route-7
     - route-9
     - release
   * - setup at SS
     - +48.3
     - +36.3
     - +31.3
   * - hold at SS / FF
     - +1.8 / +4.2
     - +28.6 / +12.0
     - +29.6 / +12.0
   * - tiles' own registers, hold at SS / FF
     -
     - +33.5 / +12.0
     - +33.5 / +12.0

On route-9 the tiles' registers read the same hold in flat timing as the tile alone, so the 5 ps
that the tile's margin keeps for its copies was not needed there.

Slew, capacitance and fanout
----------------------------

Before (signoff-10, route-9)::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst _050493_/A1 0.3696 ns (at most 0.32),
            load_slew30020/A 0.348 ns (at most 0.32)

The net runs from an INVx2 in the middle of the spine to both columns, 290 um of wire and 52 fF.
No timed path reaches it, and the layout's timer gives such a net no slew, so no repair saw it.
Fix: every repair of slew and capacitance at the top bounds the wire length at 120 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-10
     - release
   * - pins over the slew limit at SS
     - 0
     - 4
     - 0 (signoff-12)

Clock slew and skew
-------------------

No miss. The spread of every register's clock arrival, top and tiles together, is read from flat
timing against the specification's 100 ps.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - route-7
     - route-9
     - release
   * - skew at SS / FF
     - 64.8 / 42.8
     - 61.4 / 38.4
     - 65.7 / 45.4
   * - clocks check (sign-off)
     - pass (signoff-8)
     - pass (signoff-10)
     - pass (signoff-12)

IR drop
-------

No miss, but the first outline had 0.6 mV left on VDD at the dose buffer's south-east SRAM, 50 um
from its VDD bump. The new outline puts the dose buffer's SRAMs under the keep-out and nearer the
bumps of the assumed grid; the grid itself is unchanged. In the release the worst drop moves to the
edge store's SRAMs on the west edge, and 6.8 mV of VDD and 5.6 mV of VSS remain below the limit.

.. list-table::
   :header-rows: 1

   * - Worst drop (limit 2.5%, 17.5 mV)
     - signoff-8
     - signoff-10
     - release
   * - VDD
     - 17.0 mV (2.42%), dose buffer
     - 12.8 mV (1.82%), dose buffer's clock buffer
     - 10.7 mV (1.53%), edge store's ``u_ram_0``
   * - VSS
     - 11.2 mV (1.60%)
     - 11.7 mV (1.67%), edge store's u_ram_1
     - 11.9 mV (1.70%), edge store's ``u_ram_1``

DRC, LVS and antennas
---------------------

No miss. The router leaves no violation and no antenna violation at either level, and the ECO's
route is held to the same (the stage stops otherwise).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9 / signoff-10
     - release
   * - router violations, antenna violations (top)
     - 0, 0
     - 0, 0
     - 0, 0
   * - drc, lvs (sign-off)
     - pass, pass
     - tile pass, pass; top not run / not run
     - pass, pass at both levels (signoff-11, signoff-12)

Row rate
--------

The bench's run list holds at 32.00 cycles a row on every case (workload 52.55 and dense 54.86
on the half-rate feeder). Two attempts were made on the feeder:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - one record a cycle through fetch, transform and setup, one division a cycle (25,233 cells)
     - dense 32.00; workload 38.68 and overlap 32.62, since every edge without crossings still
       takes a cycle
   * - two records a cycle, edges without crossings dropped before an 8-entry division queue,
       admission one item ahead (32,619 cells)
     - every case of the run list 32.00; the review's cases ``late_horizontals`` 38.29 and
       ``slivers`` 33.33 (``make row-rate-misses``)
   * - the same with a 36-entry division queue and a rotation register (first build of 1.2,
       55,904 cells for the top's own logic)
     - ``late_horizontals`` and seven more rate cases 32.00 and in the run list; ``slivers`` 33.33
       at its read bound of 34.00; ``full_jobs`` 37.33 against a bound of 32.00
   * - the same with four job slots over two bank rings and the job constants side by side
       (release 1.2, 59,323 cells)
     - every case of the run list 32.00, ``overflow_jobs`` in it; ``full_jobs`` 32.27 and
       ``one_row_jobs`` 33.14 at their stream bounds of 32.25 and 33.00

The second attempt held any row whose records without crossings are spread among its edges and
that starts at most 64 records. The third covers every order of such records in a row of at most
64, and the fourth lets the ingest write a job while the two before it run (run record Row rate
of release 1.2). Rows that start more than 64 records stay open as ``row_rate_slivers``, and
jobs streamed back to back pay the stream's header beat (``row_rate_job_headers``).
