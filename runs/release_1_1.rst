Release 1.1
===========

Release 1.1 hands chip integration the top after a metal-only ECO at the PLL keep-out, and hand-off
views whose timing reads as sign-off reads it. Release 1.0's RTL, constraints and layout scripts are
unchanged, so ``make`` rebuilds release 1.0's routed databases first and the ECO stage then edits
them. This record answers the findings of the review of release 1.0 and gives the release run.

Findings of the review of release 1.0
-------------------------------------

Tag
    The README said that release 1.0 was tagged ``v1.0``; the repository holds no tag. The README now
    names each release by its commit in a release list (1.0 is ``dea07b0``, with rel-1 and
    signoff-11 to signoff-14) and claims no tag.

A run lost to a pattern
    A run of release 1.0's work was lost when another was ended by a pattern that matched both
    command lines. Every run of this release that had to be ended before its end was ended by its
    own process id (``kill PID``, the id that its launch gave), and none by a pattern.

Surviving mutants
    The two survivors of the tile's whole run (``rtl/dmod_seg_unit.sv:99`` and
    ``rtl/dmod_prox_iter.sv:159``) and the top's (``rtl/dmod_tile.sv:46``) change no output: each is
    proved so, and each proof is seen failing on a control (run record Answers to the surviving
    mutants, ``make mutant-answers``, in ``make signoff`` and CI). The design is not changed for them.

Keep-out spacing
    Open item ``keepout_m8_spacing`` (design review, R25) is closed by the keep-out ECO (run record
    Keep-out ECO of the top), and its row is gone from ``signoff/pending``.

Hand-off timing
    See the section below.

Picture and targets
    The README's picture and its table of targets are redrawn from this release's runs.

Hand-off timing
---------------

``make handoff-reading`` reads the hand-off's parasitics in three ways, each in one session of all
three corners in the functional mode (``tests/handoff/reading.tcl``), and prints the drivers without
parasitics in the timer's default set and in the set of each corner's name, and each corner's worst
slack. Run on the layout of commit 38c1fa7 (the routed levels of release 1.0 and the keep-out ECO)
with the parasitics of partial runs signoff-15 (tile) and signoff-16 (the ECO's top), both
``--only parasitics,slack``:

::

    READING name_path default set: unannotated 279344 partial 0
    READING name_path set SS: unannotated 292 partial 0
    READING name_path SS setup 58.92 hold -60.51
    READING name_path TT setup 222.69 hold -47.21
    READING name_path FF setup 269.90 hold -37.26
    READING corner_path default set: unannotated 251883 partial 347
    READING corner_path SS setup 40.73 hold -60.51
    READING corner_path TT setup 222.69 hold -47.21
    READING corner_path FF setup 269.90 hold -37.26
    READING joined default set: unannotated 306 partial 0
    READING joined SS setup 37.43 hold 22.62
    READING joined TT setup 177.67 hold 16.82
    READING joined FF setup 230.84 hold 11.55

``name_path`` is release 1.0's reading: each level's SPEF under the corner's name
(``read_spef -name C -corner C``) and the tile's with ``-path`` for each copy. The named sets hold
every wire (292 drivers without parasitics, none with a load), but the session times with the default
set, which holds none (279,344 drivers without), so every wire is ideal and a scan path from
``scan_in`` reads -60.5 ps of hold at SS. This is the -63.6 ps of route-9's three-corner session.
``corner_path`` reads the same files with ``-corner`` alone: each read takes the place of the one
before, so the corner keeps only the last copy's wires (251,883 drivers without, 347 in part); setup
at SS is then the tile's own +40.73 ps, and the hold miss stays. ``joined`` reads one SPEF of the
whole design for each corner (``scripts/handoff.py spef``), and is what the hand-off now gives and the
integration notes prescribe.

With the joined files, the check of ``make handoff`` (same views and runs) read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, all corners (ps)
     - Setup, corner alone (ps)
     - Setup, sign-off (ps)
     - Hold, all corners (ps)
     - Hold, corner alone (ps)
     - Hold, sign-off (ps)
   * - func SS
     - +37.43
     - +37.43
     - +36.91 (top)
     - +22.62
     - +22.62
     - +23.04 (top)
   * - func TT
     - +177.67
     - +177.67
     - +177.94 (top)
     - +16.82
     - +16.82
     - +16.86 (top)
   * - func FF
     - +230.84
     - +230.84
     - +231.24 (top)
     - +11.55
     - +11.55
     - +11.55 (tile)

   * - shift SS
     - +745.39
     - +745.39
     - +745.39 (top)
     - +15.00
     - +15.00
     - +23.04 (top)
   * - shift TT
     - +806.93
     - +806.93
     - +806.93 (top)
     - +9.55
     - +9.55
     - +16.86 (top)
   * - shift FF
     - +840.57
     - +840.57
     - +840.57 (top)
     - +6.18
     - +6.18
     - +11.55 (tile)

Sign-off's figure is the lower of the two levels' runs: the top's run times the tiles by their
Liberty views, the tile's run times one tile alone, and the hand-off session times all of it flat.
The session of all corners equals each corner's own session to the hundredth of a picosecond, and
every figure lies within 10 ps of sign-off's. The widest gap is shift hold, 8.0 ps at SS, 7.3 at TT
and 5.4 at FF. In rel-2 the session names the worst hold path of each corner: in the shift mode it is
``s_axis_tdata[113]`` to ``u_ingest/wr_data[113]`` at every corner, and in the functional mode the
same path at SS and TT (a path inside ``u_tile_0`` at FF). Its port budget is a minimum input delay
of 0 against a reference register, which the flattened SDC of each mode names once for all three
corners as the register nearest the mean clock arrival: ``u_feeder/u_setup/ya[1][25]`` in the
functional SDC and ``u_feeder/u_setup/slot[0][58]`` in the shift SDC, where sign-off picks one for
each corner. The gap between the modes on this path lies in that choice; the two registers' arrivals
were not read separately.

Release run (rel-2)
-------------------

Release 1.1 is commit ``012b81f``. Run rel-2 is ``make signoff`` on a clean checkout of it beside the
lock folder, on 15 cores, from 16:07 to 19:05. It rebuilt both levels from synthesis, rebuilt release
1.0's routed databases (``check-release-1.0``: all six files equal rel-1's by SHA-256), applied the
keep-out ECO (eco-1), made the whole sign-off runs signoff-17 (tile, 26 minutes) and signoff-18 (the
ECO's top, 79 minutes), and ran every own check:

::

    correlation-tile       layout up to 3.63 ps more optimistic than sign-off (margin 10)
    correlation-top        layout up to 7.52 ps more optimistic than sign-off (margin 10)
    flat-timing-top        setup +31.3 ps (SS), hold +29.6 ps (SS) and +12.0 ps (FF), skew 65.7 / 45.4 ps;
                           284 drivers without parasitics, none with a load
    flat-timing-bad        stops without the tiles' extraction (216,896 loaded drivers without), as it must
    scan-shift-tile        scan shift: 8 passed, 0 failed
    scan-shift-top         scan shift top: 17 passed, 0 failed (3,208 to 3,210 flops, 78 on pclk)
    reset-xcheck           reset xcheck: 2 passed, 0 failed
    stall-test             stall test, simulator: 2 passed, 0 failed (stall to hold 4)
    stall-workload         stall workload: 2 passed, 0 failed (netlist: high-water 28, starve 53,
                           pause 21; worst 4 cycles at each of 66 gates; bit-exact)
    check-layout-tile      LAYOUT PASS dmod_tile
    check-layout-top       LAYOUT PASS dmod_top; keep-out spacing: every shape keeps its layer's
                           spacing from the keep-out (M8 1.000, V7 1.035, M7 0.896 um)
    check-keepout-bad      fails on release 1.0's M8 VDD straps at 0.896 um, as it must
    check-release-1.0      6 of 6 files equal release 1.0's by SHA-256
    check-release-1.0-bad  fails on the ECO's DEF, as it must
    mutant-answers         mutant answers: 3 passed, 0 failed
    handoff                111 files; both modes linked, annotated and constrained without a warning,
                           each corner equal to its own session and within 8.0 ps of sign-off;
                           abstract: 462 rectangles on 13 layers, none in the keep-out;
                           dmod_top_eco_full: all 47 files it read are unchanged, dmod_tile_full: all 41
    handoff-bad            fails on a netlist without the tile, an SDC naming a missing port, the slow
                           Liberty at the fast corner and a LEF shape in the keep-out, as it must
    sign-off: 19 passed, 0 failed

Under the release bars (``signoff run --release``, each into a folder of its own, one after the
other, while the own checks of rel-2 ran):

::

    PASS  lock (2 of 2), record (15 of 15)
    SIGNOFF PASS dmod_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults

    PASS  frozen (24 of 24), drc (3 of 3), record (16 of 16)
    SIGNOFF PASS dmod_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's run (signoff-19) took 26 minutes and the top's (signoff-20) 80; the ``record`` check
compares every figure with the one that signoff-17 and signoff-18 wrote into ``runs/signoff.csv``.
Both runs list the same surviving mutants as release 1.0's, which ``make mutant-answers`` answers.
