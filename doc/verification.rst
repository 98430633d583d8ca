Verification
============

The top-level testbench (``tb/dmod_tb.sv``) drives ``dmod_top`` through its
ports only. It was written from the specification and the interface
specification without reading the RTL, and it compares every beam word with
the cases that the reference model writes into ``tests/cases/``. The same
bench runs on the RTL, on the synthesized netlist and on the routed netlist.

Bench
-----

The bench holds one driver or monitor for each interface:

* The edge stream master plays ``stream.hex`` on ``s_axis_*``. It can leave
  gaps in ``s_axis_tvalid``: short random ones, longer ones just after a
  header, and one gap of 600 to 1200 cycles early in each job after the
  first. The ingest otherwise stays a whole bank ahead of the feeder, so only
  that long gap makes the feeder run dry in the middle of a job.
* The APB master applies ``apb.hex`` after reset and before the first beat,
  and sets ``CTRL.run`` if the case has not. Each access checks
  ``apb_pslverr`` against the register map. A small model of the die table,
  with its shared staging pair, gives the expected read-back values.
* The beam sink compares ``beam_data`` and ``beam_last`` with ``expect.hex``
  word by word, in order. A word after the last expected one is an error.
  ``beam_ready`` is high, random, or held low until two reads of ``STATUS``
  find the dose buffer steady at its high-water mark (240 words or more).
  After that it is random, or low in one cycle of four.
* The port monitors check that ``beam_data`` and ``beam_last`` hold while
  ``beam_valid`` is high and ``beam_ready`` is low, that ``beam_valid`` and
  ``s_axis_tready`` are low in each cycle in which ``rst_core_n`` is low, and
  that ``beam_valid``, ``s_axis_tready`` and ``apb_pready`` are never unknown.

Each case starts with both resets low for 16 ``clk_core`` cycles with both
clocks running. Gate-level runs start from random states, so nothing is judged
before the first reset has been applied for 8 cycles. After the last expected
word the bench waits 300 cycles for stray words and then reads ``STATUS``.
Bits 1:0 must equal the case's expected value, and bits 10:8 and 24:16 must be
zero (banks free, feeder idle, dose buffer empty).

The drivers change their outputs 100 ps after the clock edge at which they
sample. Verilator applies the writes of a process that an edge resumes before
the clocked blocks of the same edge run, even non-blocking ones, so an input
driven at the edge itself would be seen one cycle early.

Any error fails the run, and the run stops at the twelfth. It also fails after
4,000 ``clk_core`` cycles without a beat, a beam word or an APB access, and
after 1 ms of simulated time.

Runs
----

The runs are listed in the design description of ``dmod_top`` and are run by
the sign-off command, which adds ``+period_ns`` last. ``tb/dmod_tb.f`` lists
the files for the four-state simulator, and ``tools/`` holds the rule that
runs it.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What the run checks
     - Covers
   * - ``+test=directed +case=basic,strip_edges,calib,overlap``
     - Bit-exact rows with edges on the strip boundaries and at beams 0 and
       255, 258 calibration writes while idle that reach every beam, and
       coverage clamped at 256 and 0 in every tile. After the first case the
       register map: unmapped offsets answer ``pslverr`` and read 0, ``CAL``
       reads 0, ``CTRL`` and a die entry read back, and a staged ``tx`` is not
       seen before its ``DIE_ROT`` write.
     - R1, R11
   * - ``+test=workload +case=workload``
     - Three jobs with ``beam_ready`` always high and no gaps. Prints
       ``FIGURE row_cycles``, the cycles from the last word of the first row
       to the last word of the last row, divided by the rows after the first. This run also
       gives the activity for power.
     - R10, goal
   * - ``+test=stalls +case=workload +seed=1``
     - The dose buffer is filled to its high-water mark (checked in
       ``STATUS``), then ``beam_ready`` is random. The stream gaps starve the
       feeder mid-job and ``CTRL.pause`` toggles at random times. Output must
       stay bit-exact.
     - R2
   * - ``+test=stalls +case=workload +seed=2 +ready=quarter``
     - As above, but after the fill ``beam_ready`` is low in one cycle of
       four, so the high-water stall follows the slot counter.
     - R2
   * - ``+test=directed +case=origin,overflow``
     - Job origins and die entries near the 26-bit limits with the largest
       rotations. Rows of 33, 34 and 64 active edges, with the cycles of each
       row longer than 32 printed.
     - R4, R7
   * - ``+test=directed +case=jobs``
     - Three jobs on one swath, with edges across the job boundaries. All
       rows of the last job must arrive.
     - R9
   * - ``+test=directed +case=dense``
     - Rows that each start 32 new edges, so the feeder's front end sets the
       row time.
     - R10
   * - ``+test=directed +case=framing,late``
     - Bad headers, early ``tlast``, a header among the records and a late
       edge, each followed by good rows. ``framing_error`` and ``late_edge``
       must be set, and each is cleared by its own W1C write after a write of
       the other bit's mask has left it set.
     - R6
   * - ``+test=resets +case=basic``
     - Core reset in mid-job, then a beat and an APB read in the first cycle
       after it, and the job bit-exact. A core reset of 8 cycles early in a
       waiting write, and one of 40 cycles later in another, must end the
       write with ``pslverr`` and leave the register at its reset value. An
       access while the core is in reset gets ``pslverr``. A pclk reset
       abandons a read while the core renders, a write in the first cycle
       after it completes normally, and the job stays bit-exact.
     - R5, R6
   * - ``+test=die_table +case=die_entry``
     - The job is held mid-render with ``CTRL.pause``. ``STATUS`` must show a
       bank in use and the feeder busy, a ``CAL`` write must get ``pslverr``,
       and the running job's die entry is rewritten and read back. The output
       must equal the case. The entry is then restored, ``tx`` and ``ty`` are
       staged without ``DIE_ROT``, and the job is sent again with the same
       expected output.
     - R8
   * - ``+test=random +case=random +seed=3``
     - Random shapes, with random ``beam_ready`` and short stream gaps.
     - model

Four findings are not covered here. R3 needs no run, because ``SEG_LANES`` is
32 and the two-beat path is not built. R12 to R14 concern the floorplan and
the power grid and are covered by the floorplan script and the sign-off
command's IR check. The stall-to-hold latency is not visible at the ports, so
the stall unit test measures it on the held registers.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - ``directed``, ``workload``, ``stalls``, ``random``, ``resets`` or
       ``die_table``
   * - ``+case=A,B``
     - cases under ``tests/cases/``, run in order with a reset before each
   * - ``+seed=N``
     - seed of the ready pattern, the stream gaps and the pauses
   * - ``+ready=quarter``
     - in ``stalls``, ``beam_ready`` low in one cycle of four after the fill
   * - ``+period_ns=T``
     - ``clk_core`` period, rounded to 1 ps (``pclk`` is 10 ns)

Results
-------

Figures from the current RTL in Verilator:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_row_cycles`` (workload)
     - 32.00
   * - Rows of the overflow case
     - 32 to 416 cycles
   * - Dose buffer at the high-water mark
     - 249 words
   * - Length of one run
     - 2,600 to 25,200 ``clk_core`` cycles
   * - Processor time of all eleven runs
     - 3.0 s

The directed run is the longest, because its 258 calibration writes take
about 100 ns each. All eleven runs also pass in the four-state simulator, with
the same output.

At the tile's level the sign-off command's gate-level check passed on the
synthesized and the routed netlist, from three random starts and from all ones
(run signoff-4). At the top it passed 22 items on route-4's netlists
(run signoff-5), and all 22 again on the netlists of route-7 (run signoff-8).

Line and branch coverage pass the sign-off command's bars at both levels
(3 of 3 items each, runs signoff-4 and signoff-5). The RTL is frozen, so CI
runs the coverage check at both levels together with the bench and the
mutants.

Mutant survivors
----------------

The sign-off command's mutant check passes at both levels. Each survivor of
the earlier runs was answered with a test where a difference can be seen at
the ports, and we gave the reason where none can. The check draws the same
mutants after a change of the cases, so the runs before and after compare
directly.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught (all, control)
     - Survivors
     - Run time at 4 cores
   * - ``dmod_top``, before
     - 28 of 30, 19 of 20
     - 3
     - 11 min
   * - ``dmod_top``, after
     - 29 of 30, 20 of 20
     - 1
     - 9 min
   * - ``dmod_tile``, before
     - 28 of 30, 20 of 20
     - 2
     - 3 min
   * - ``dmod_tile``, after
     - 28 of 30, 20 of 20
     - 2
     - 4 min

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - top
     - ``dmod_coverage.sv:85``, ``!negative`` inverted in ``full`` of
       ``u_tile_7``
     - Caught by ``overlap``. The mutant passes a coverage above 256 through
       unclamped, so winding 2 reads as 0. No earlier case had winding 2 in
       tile 7.
   * - top
     - ``dmod_dose_map.sv:77``, write enable of table entry 1 of ``u_tile_2``
       stuck at 0
     - Caught by ``calib``, which now writes every beam. Beam 65 was not
       written before, and writes of gain 1023 with offset 0 or -1 were
       too close to the reset values to change a dose, so those pairs were
       replaced.
   * - top
     - ``dmod_tile.sv:46``, ``strip[1]`` of ``u_tile_6`` stuck at 1
     - Equivalent. ``tile_index`` is tied to 6 (binary 110), so the register
       holds 1 in that bit from the first clock edge on. It can differ only
       before the first edge, while the reset is still held.
   * - tile
     - ``dmod_seg_unit.sv:99``, ``in_first[0]`` stuck at 0 in
       ``k >= in_first`` of crossing 1
     - Equivalent. With ``k`` = 1 the comparison is true for ``in_first`` 0
       and 1 only, and clearing bit 0 maps 1 to 0 and keeps every value of 2
       or more at 2 or more. Odd values of ``seg_first`` already occur in five
       cases, ``workload`` among them.
   * - tile
     - ``dmod_prox_iter.sv:159``, ``pixel_valid`` stuck at 1 in the capture
       of ``u_prox_1``
     - Equivalent under the segment bus rules. A row always arrives as 32
       valid pixels in consecutive held cycles, so ``arrival`` is back at 0
       between rows and position 2 is only seen with a valid pixel. The
       stall holds ``pixel_valid`` and the position together. Only row-end
       beats less than 32 cycles apart, which the feeder never sends, could
       make the capture fire on an invalid pixel.

The feeder's two earlier survivors (``dmod_feeder_prep.sv:92`` and
``dmod_edge_setup.sv:139``) are gone with its rewrite, and no new one has
appeared there.
