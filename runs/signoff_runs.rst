Whole sign-off runs of both levels
==================================

Each level was given a whole run of the sign-off command (``make signoff-tile``, ``make
signoff-top``), the tile first, since the top's check ``levels`` reads the tile's run. Every run
records its figures in ``runs/signoff.csv``. The lines below are copied from the command's output,
with its notes shortened.

Tile (signoff-4)
----------------

The tile of route-2, built again on this tree bit-identically, passes as it did in signoff-3. Its
figures equal those of signoff-3 to the last digit.

::

    PASS  lock         2 of 2      PASS  lvs          7 of 7      PASS  bench        14 of 14
    PASS  size         2 of 2      PASS  placement    4 of 4      PASS  rtl          6 of 6
    PASS  structure    6 of 6      PASS  crossings    2 of 2      PASS  power        3 of 3
    PASS  design      14 of 14     PASS  electrical  13 of 13     PASS  ir           2 of 2
    PASS  equiv        5 of 5      PASS  parasitics   3 of 3      PASS  gatesim     22 of 22
    PASS  slack       30 of 30     PASS  corners     11 of 11     PASS  drc          3 of 3
    PASS  routing      6 of 6      PASS  grid         7 of 7      PASS  mutants      2 of 2
    PASS  exceptions   3 of 3      PASS  clocks      10 of 10     PASS  constrained 19 of 19
    PASS  sdc         20 of 20     PASS  coverage     3 of 3
    figures: setup_slack_ns=0.052286 hold_slack_ns=0.009012 cell_area_um2=3841 power_mw=10.752
    SIGNOFF PASS dmod_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      goals, faults, record

``record`` is not applicable because the run was made with ``--record``, which writes the figures
instead of comparing them. The deck ran on 36 of the tile's 84 windows of 10 um, and 16,167 markers
of 11 rules that stock blocks break too were not judged. The run took 32 minutes.

Top, first run (signoff-5)
--------------------------

The first whole run of the top read route-4. Most of its FAIL lines come from the pending list of
the first pass, whose rows said "not routed yet" and now had nothing under them. The checks that
failed on the layout were four:

::

    OPEN  ir     fail drop/VDD: 41.134 % (at most 2.5), 288 mV at u_dose_buffer/u_ram_2/u_macro
                 fail drop/VSS: 52.898 % (at most 2.5), 370 mV at u_dose_buffer/u_ram_0/u_macro
    OPEN  clocks fail slew/func/TT: 86.255 ps (at most 60), u_ingest/wr_data[126]$_DFFE_PP_/CLK;
                   85 of 11236 pins over
    OPEN  slack  fail output_setup/shift/SS: -1.4476 ns (at least 0), rst_core_n to s_axis_tready;
                   2 of 118 endpoints miss
    OPEN  equiv  fail macros: 32 of 3136 macro inputs differ from the synthesised netlist:
                   u_tile_7/scan_in[0], ... (rtl likewise, with 153 registers undecided)
    PASS  drc    (the row above it was stale) 115,264 markers in 16 stock rules, 195 of 975 windows
    PASS  lvs, mutants, bench, coverage, crossings, grid, sdc, constrained, exceptions, size

* ir: the SRAMs' macro grid drew an M8 pair of its own over each SRAM. The core grid leaves out
  every layer that a macro grid draws on, so the core's M8 stopped at each SRAM, and the SRAMs
  reached the mesh only through the core's M6 and M7 and the few vias at the macros' edges. The
  macro grid now draws only M5 and joins it to the core's M6, and the core's M6 to M9 run on over
  the SRAMs (``flow/pdn.tcl``, ``sram_straps``).
* clocks: the 85 pins are the registers on the eight leaf nets that the SRAMs' clock pins join after
  the tree is built. Each SRAM clock pin loads its net as much as a few dozen registers. Each now
  gets a buffer of its own beside the pin (``flow/cts.tcl``, ``macro_clock_buffer``).
* slack in shift mode: scan mode passes the reset pins straight to the flops and to the port gates
  of ``s_axis_tready`` and ``beam_valid``. The functional bound of 941 ps from the resets then met
  the shift mode's output budget of 2 ns. The tester holds both resets high while it shifts, so the
  shift constraints now take them as constants (``constraints/dmod_top.shift.sdc``).
* equiv and rtl: after stitching, each tile's ``scan_in`` pins are driven by the end of the top's
  strip, not by the ``scan_in`` ports. The inserted-port list takes only the top's own ports
  (signoff-6 stopped on it at once with an error in both checks), so the tiles' ``scan_in`` pins are
  held at 0 in functional mode instead, as the ports are. ``--only equiv`` then passed 6 of 6.

The top's repair also moved to a hold margin of 15 ps, because the trial of these fixes left one
scan input 1.6 ps short of hold at SS after extraction. The result is route-5 (run record Top,
placement regions and the first routed top). The run took 81 minutes, and the DRC deck, on
195 windows, ended last.

The drop after the SRAM fix
---------------------------

With the SRAM grid fixed, ``--only ir`` on route-5 still read 9.39% on VDD and 8.77% on VSS. The
drop was no longer confined to the SRAMs. Read from ``ir/VDD.voltage.csv`` in squares of 50 um, it
lay between 15 and 35 mV over the whole west column and between 12 and 18 mV along the spine, with
the worst at the dose buffer's SRAMs in the south-east corner. M8 and M9 are thin in the sign-off
command's rules, and the straps stood 25.2 and 50 um apart. Since they carry no signals, route-6
put their pairs at 8.4 and 10 um, and each pad was given every strap of its net under it as
sources:

::

    route-5  fail drop/VDD: 9.3933 % (at most 2.5), 65.8 mV at u_dose_buffer/u_ram_2/u_macro
             fail drop/VSS: 8.7656 % (at most 2.5), 61.4 mV at u_dose_buffer/u_ram_3/u_macro
    route-6  fail drop/VDD: 3.9447 % (at most 2.5), 27.6 mV at u_dose_buffer/u_ram_2/u_macro
             pass drop/VSS: 2.49 %

Everything but the south-east SRAM column then lay under 17 mV. That column sits beyond the last
bump column, and its nearest VDD bump is 50 um to the north at (362.5, 75), so its current runs along
M9. route-7 makes the pairs 2 um wide, the most that the rules allow, at 6.3 and 6.25 um.

Top, final run (signoff-8)
--------------------------

signoff-7 read route-7 and was stopped after ten minutes, once ``crossings`` had failed. The entry
that named the resets as driven by the tester in shift mode matched nothing, since the shift
constraints now hold them high, and it was removed. signoff-8 is the whole run of route-7 with that
configuration.

Every check that failed in signoff-5 passes here. The only miss is hold on one input path, by
2.0 ps at SS, in both modes:

::

    PASS  size, structure, design, placement, equiv (6 of 6), crossings (7 of 7), grid, lvs
    PASS  routing, coverage, bench (15 of 15), macros, power, parasitics, electrical, corners
    PASS  rtl (7 of 7), ir (2 of 2), exceptions, constrained, clocks (16 of 16), sdc, gatesim (22 of 22)
    FAIL  slack  33 of 39 items passed
          fail hold/func/SS: -0.002002 ns (at least 0), s_axis_tdata[103] to
            u_ingest/header[103]$_DFFE_PP_/D; 2 of 25552 endpoints miss, by 0.002222 ns in all
          fail hold/func/TT: -0.000329 ns ... fail hold/func/FF: -1.8e-05 ns, the same path,
            and the same three in mode shift
    PASS  mutants (2 of 2), drc (3 of 3), levels (1 of 1), goals (1 of 1)
    figures: setup_slack_ns=0.06428 hold_slack_ns=-0.002002 cell_area_um2=7664.8 power_mw=177.23
      wire_length_um=4.0999e+05 timed_endpoints=51343 exceptions=15
    SIGNOFF FAIL dmod_top (not signed off): 28 passed; failed: slack; not applicable: frozen,
      antenna, rebuilt, faults, record

The hold miss was not yet on the pending list when the run started, so the verdict reads FAIL; it
stands there now. The deck ran on 195 of the die's 975 windows, where 200,622 markers lie in 16
rules that stock blocks break too and are not judged. The run took 97 minutes.

* ir: the run's voltage map reads 17.0 mV (2.42%) on VDD at the south-east SRAM of the dose buffer
  and 11.2 mV (1.60%) on VSS, against 2.5%. VDD passes by 0.6 mV, so the grid has no margin left at
  that corner.
* slack: the input port's budget counts from the mean clock arrival, and this flop's clock arrives
  late. The layout's own repair, which times the same SDC with its estimate of the tree, read
  +11.0 ps at SS and +5.6 ps at FF. The next step is a hold ECO on the routed database as a scripted
  stage, with a delay buffer on this input and any other endpoint within a few picoseconds.
* The top's figures are recorded in ``runs/signoff.csv`` by this run.

Release 1.0 (signoff-9 to signoff-12)
-------------------------------------

signoff-9 was a whole run of the tile on route-8 in the working tree. Its 24 finished checks passed
(setup +40.7 ps, hold +11.6 ps); it was stopped while its mutants ran, when its run folder was
cleared for the release run. signoff-10 was a partial run of the top on route-9 (layout, timing,
power, IR). Its slack passed every item, and it asked for the hold row of the open items to be
removed; its electrical check failed on four pins of one net:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst _050493_/A1 0.3696 ns (at most 0.32),
            load_slew30020/A 0.348 ns (at most 0.32)

The net is the inverted ``scan_mode`` from the spine's centre to both columns, which no timed path
reaches (run record Closure on the new outline). The top's repairs now bound every wire at 120 um.

Release 1.0 is run rel-1: ``make signoff`` on a clean checkout of commit ``dea07b0``. It built
both levels (the tile's DEF bit-identical to route-8, the top as route-10) and made a whole run of
each, signoff-11 and signoff-12. Both pass:

::

    SIGNOFF PASS dmod_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
      levels, faults, record
    figures: setup_slack_ns=0.040728 hold_slack_ns=0.011551 cell_area_um2=3842.8
      die_area_um2=6747.5 power_mw=10.907 wire_length_um=1.1e+05 timed_endpoints=19298

    PASS  lock, size, placement, structure, design, grid, crossings, equiv, macros, coverage, lvs
    PASS  electrical (13 of 13), parasitics, slack (39 of 39), corners, bench (15 of 15), routing
    PASS  exceptions, constrained, clocks (16 of 16), sdc, rtl, power, gatesim, ir, mutants
    PASS  drc  3 of 3 (183 of the die's 912 windows), levels, goals (2 of 2)
    figures: bench_row_cycles=32 setup_slack_ns=0.036908 hold_slack_ns=0.012509
      cell_area_um2=9368.4 die_area_um2=87233 power_mw=182.03 wire_length_um=4.4233e+05
    SIGNOFF PASS dmod_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no lock folder beside it, so ``lock`` reads N/A there; in the working tree it passes
(2 of 2). Hold at the top is +23.0 ps at SS, +16.9 ps at TT and +12.5 ps at FF in both modes. The
worst IR drop is 10.7 mV (1.53%) of VDD and 11.9 mV (1.70%) of VSS, both at the edge store's SRAMs.
The tile's run took 35 minutes and the top's 85. The figures are recorded in ``runs/signoff.csv``.

The own checks of rel-1 that follow the two runs all pass (``sign-off: 13 passed, 0 failed``):

::

    correlation-tile   layout up to 3.63 ps more optimistic than sign-off (margin 10)
    correlation-top    layout up to 7.52 ps more optimistic than sign-off (margin 10)
    flat-timing-top    setup +31.3 ps (SS), hold +29.6 ps (SS) and +12.0 ps (FF), skew 65.7 / 45.4 ps
    scan-shift-tile    scan shift: 8 passed, 0 failed
    scan-shift-top     scan shift top: 17 passed, 0 failed (3,208 to 3,210 flops, 78 on pclk)
    reset-xcheck       reset xcheck: 2 passed, 0 failed
    stall-test         stall test, simulator: 2 passed, 0 failed (stall to hold 4)
    stall-workload     stall workload: 2 passed, 0 failed (netlist: high-water 28, starve 53,
                       pause 21; worst 4 cycles at each of 66 gates; bit-exact)
    check-layout-tile  LAYOUT PASS dmod_tile (58.7%)
    check-layout-top   LAYOUT PASS dmod_top (54.5%, aspect 1.60)
    handoff            114 files; both modes linked, annotated and constrained without a warning;
                       dmod_top_full: all 46 files it read are unchanged, dmod_tile_full: all 41

The hand-off of rel-1 still printed slack figures from its three-corner session (shift hold -21.3
ps at SS, for example); the check no longer prints them, since a session of one corner reads
sign-off's figures (integration notes, Hand-off views).

Release bars (signoff-13 and signoff-14)
----------------------------------------

With both levels passing, ``signoff run --release`` was run on each level of rel-1 (clean checkout
of ``dea07b0``), each into a folder of its own. The tile's and the top's runs overlapped in time.
Both pass; the ``record`` check compares every figure with the one that signoff-11 and signoff-12
wrote into ``runs/signoff.csv``:

::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS dmod_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
      levels, faults

    PASS  drc          3 of 3 items passed (183 of the die's 912 windows)
    PASS  levels, goals (2 of 2), record (16 of 16)
    SIGNOFF PASS dmod_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures equal those of signoff-11 and signoff-12. The tile's run took 39 minutes and the top's
81.

Release 1.1 (signoff-15 to signoff-20)
--------------------------------------

signoff-15 and signoff-16 were partial runs (parasitics and slack) of the tile and of the keep-out
ECO's top, rebuilt from commit 38c1fa7, which gave the hand-off's sessions their parasitics while the
hand-off's reading was changed (run record Release 1.1). Their figures equal those of signoff-11 and
signoff-12.

Release 1.1 is run rel-2: ``make signoff`` on a clean checkout of commit ``012b81f``, placed beside
the lock folder, so that ``lock`` is judged. It rebuilt both levels and release 1.0's routed
databases (``check-release-1.0`` passes), applied the keep-out ECO and made a whole run of the tile
(signoff-17) and of the top as handed off, with the ECO's configuration (signoff-18). Both pass:

::

    PASS  lock, placement, size, structure, design, equiv, grid, lvs, crossings, parasitics
    PASS  electrical (13 of 13), slack (30 of 30), corners, routing, exceptions, constrained
    PASS  clocks, sdc, rtl, coverage, bench (14 of 14), power, ir, gatesim, drc (3 of 3), mutants
    figures: bench_row_cycles=32 synth_cells=21118 die_area_um2=6747.5 core_area_um2=6548.2
      cell_area_um2=3842.8 wire_length_um=1.1e+05 power_mw=10.907 period_ns=0.941
      setup_slack_ns=0.040728 hold_slack_ns=0.011551 timed_endpoints=19298 exceptions=2
    SIGNOFF PASS dmod_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults, record

    PASS  lock (1 of 1), size, structure, design, equiv, placement, frozen (24 of 24), crossings
    PASS  grid (7 of 7), lvs, parasitics, electrical (13 of 13), slack (39 of 39), corners, routing
    PASS  bench (15 of 15), macros (11 of 11), power, coverage, exceptions, constrained, clocks, sdc
    PASS  ir (2 of 2), gatesim, rtl, mutants, drc (3 of 3, 183 of the die's 912 windows), levels
    PASS  goals (2 of 2)
    figures: bench_row_cycles=32 synth_cells=47347 die_area_um2=87233 core_area_um2=85866
      cell_area_um2=9368.4 wire_length_um=4.4233e+05 power_mw=182.03 period_ns=0.941
      setup_slack_ns=0.036908 hold_slack_ns=0.012509 timed_endpoints=58439 exceptions=15
    SIGNOFF PASS dmod_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's figures equal signoff-11's. The top's timing, power and wire figures equal signoff-12's,
since the ECO changes only supply metal. Hold at the top is +23.0 ps at SS, +16.9 ps at TT and
+12.5 ps at FF in both modes. The static drop is 10.7 mV (1.53%) on VDD and 11.9 mV (1.70%) on VSS,
as in signoff-12, against the top's 2.5%. ``frozen`` holds release 1.0's netlist, placement, clock
tree, pins and outline, and every layer but M7, V7 and M8. The tile's run took 26 minutes and the
top's 79.

The own checks of rel-2 that follow the two runs all pass (``sign-off: 19 passed, 0 failed``, the
two runs included); the run record Release 1.1 lists them. Under the release bars, each into a
folder of its own and one after the other, the tile passes with 28 checks (signoff-19, 26 minutes)
and the top as handed off with 31 (signoff-20, 80 minutes), ``record`` included:

::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS dmod_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults

    PASS  drc          3 of 3 items passed (183 of the die's 912 windows)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dmod_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
