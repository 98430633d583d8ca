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
and 5.4 at FF. The flattened shift SDC counts the port budgets of ``clk_core`` from
``u_feeder/u_setup/slot[0][58]``, the functional one from ``u_feeder/u_setup/ya[1][25]``, each the
register nearest the mean clock arrival over the three corners, where sign-off picks one register
for each corner; the gap was not traced further than that.
