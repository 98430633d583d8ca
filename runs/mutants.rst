Answers to the surviving mutants
================================

Release 1.0's whole sign-off runs list three surviving mutants: two at the tile (signoff-11) and one
at the top (signoff-12). Each changes a condition that no legal input can reach, so each is answered
by a proof that the mutant changes no output, not by a new bench case. ``make mutant-answers`` runs
``tests/mutants/answers.py``, which rebuilds each mutant in a copy of the RTL under
``build/tests/mutants`` (the RTL itself is not touched) and runs its proof, then runs the same proof
once more on a control, a nearby change that does alter an output and must fail. An answer counts
only when its proof passes and its control fails; a missing tool, an unread log or a time-out
(900 s) fails the target. It runs in ``make signoff`` and in CI.

The answers
-----------

``rtl/dmod_seg_unit.sv:99``, ``u_seg_unit.in_first[0]`` stuck at 0 in ``4'(k) >= in_first`` of crossing 1
    For ``k`` = 1 the comparison is true for ``in_first`` 0 and 1 only, that is when bits 3 to 1 are
    zero; clearing bit 0 leaves those bits as they are, so the comparison never changes. Yosys reads
    the segment unit and its mutant, turns every flop into a free input (state) and a free output
    (next state), and proves with one SAT call over all states and inputs that every next state,
    gated clock and output is the same. The control clears bit 1 instead and fails.

``rtl/dmod_prox_iter.sv:159``, ``u_prox_1.pixel_valid`` stuck at 1 in the capture condition
    The specification (section Segments and rows) puts consecutive row-end flags at least 32 cycles
    apart, so a row arrives as 32 valid pixels and input position 2 is only ever reached with a valid
    pixel. SymbiYosys proves (PDR, unbounded) on the whole tile that the capture position is never
    reached with ``pixel_valid`` low while the row-end spacing holds, counted in the segment unit's
    own gated cycles so that a stall only stretches the gap. With the spacing left free the same
    assertion fails (the control), and a cover run shows that a full row is still reached under
    the spacing, so the assumption does not hide the capture. A bench case cannot kill this
    mutant: only row ends closer than 32 cycles, which the segment bus never carries, tell it apart.

``rtl/dmod_tile.sv:46``, ``u_tile_6.strip[1]`` stuck at 1
    The top ties ``tile_index`` of ``u_tile_6`` to 6 (binary 110), and ``strip`` is a plain flop on
    the free-running clock whose next state is ``tile_index``, so bit 1 is 1 from the first clock
    edge on. The script checks the top's instance text, proves the flop's next state is 6, and
    compares the tile and its mutant with every flop cut, once with ``strip`` at 6 and once at the
    zero start before the first edge, where no segment is valid and no calibration write is
    pending. The control compares the same mutant in tile 1 (``tile_index`` 1) and fails.

Run
---

``make mutant-answers`` on commit 52b3a93's tree with the answers added, 15-core machine, one
process (97 s):

::

    rtl/dmod_seg_unit.sv:99 u_seg_unit.in_first[0] stuck at 0 in crossing 1: equivalent, proof passes (1 SAT calls proved, 0 failed, exit 0, 4 s), control in_first[1] cleared instead fails as it must (0 SAT calls proved, 1 failed, exit 1, 4 s)
    rtl/dmod_prox_iter.sv:159 u_prox_1.pixel_valid stuck at 1 in capture: equivalent, proof passes (exit 0, 41 s), control row ends left free fails as it must (exit 2, failed assertion at step 85; a full row under the spacing: exit 0, reached cover statement at step 79, 16 s)
    rtl/dmod_tile.sv:46 u_tile_6.strip[1] stuck at 1: equivalent, proof passes (3 SAT calls proved, 0 failed, exit 0, 25 s), control the same read in tile 1 fails as it must (0 SAT calls proved, 1 failed, exit 1, 7 s)
    mutant answers: 3 passed, 0 failed

The sign-off command's mutant check still draws these mutants and still lists them as survivors; its bar (85% and 70%) is met at both levels with them.
