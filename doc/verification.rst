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
  first. The ingest otherwise stays at least a job ahead of the feeder, so
  only that long gap makes the feeder run dry in the middle of a job.
* The APB master applies ``apb.hex`` after reset and before the first beat,
  and sets ``CTRL.run`` if the case has not. Each access checks
  ``apb_pslverr`` against the register map. A small model of the die table,
  with its shared staging pair, gives the expected read-back values.
* The beam sink compares ``beam_data`` and ``beam_last`` with ``expect.hex``
  word by word, in order. A word after the last expected one is an error.
  ``beam_ready`` is high, random, or held low until two reads of ``STATUS``
  find the dose buffer steady at its high-water mark (240 words or more,
  within 150 reads). After that it is random, or low in one cycle of four.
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
     - The sustained workload (see Row rate) with ``beam_ready`` always high
       and no gaps. Prints ``FIGURE row_cycles``, the mean cycles a row, and
       the longest single row interval. Fails above 32.0 cycles a row. This
       run also gives the activity for power.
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
       row longer than 32 printed. The overflow case's row rate is printed
       and not judged.
     - R4, R7
   * - ``+test=directed +case=jobs``
     - Three jobs on one swath, with edges across the job boundaries. All
       rows of the last job must arrive.
     - R9
   * - ``+test=directed +case=dense``
     - Eight rows that each start 32 one-row edges, so the feeder's front end
       sets the row time. Fails above 32.0 cycles a row.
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
   * - ``+test=directed +case=late_horizontals,rate_first,rate_alternate,``
       ``rate_interleaved,rate_jobs,rate_random,rate_random_2,rate_random_3``
     - Rows of 32 segments and 64 records in every order that a list sorted
       by first row allows (see Row rate). Each case fails above 32.0 cycles
       a row.
     - R19

Four findings are not covered here. R3 needs no run, because ``SEG_LANES`` is
32 and the two-beat path is not built. R12 to R14 concern the floorplan and
the power grid and are covered by the floorplan script and the sign-off
command's IR check. The stall-to-hold latency is not visible at the ports, so
the stall unit test measures it on the held registers.

Row rate
--------

The specification requires one row every 32 cycles while a row holds at most
32 segments, whatever share of them starts in that row. The bench measures
the rate at the beam port in every case of every run. The mean runs from the
last word of the first row to the last word of the last row, divided by the
rows of the stream between them. Flush rows after a job with the last-job
flag count as rows, because they pass through the pipeline like the others.
The bench reads the segments of each row, and where the flush rows lie, from
the model's segment stream (``segments.hex``), so no case is named in the
rule.

A case is judged when ``beam_ready`` was always high, the stream had no gaps,
and no pause or core reset fell inside it. If its rows hold at most 32
segments and the mean is above 32.0 cycles, the run fails with a line such
as::

    ERROR at 3558.400 ns: case workload: 52.55 cycles a row on average, above 32.0, with at most 32 segments a row (longest row 9, 128 cycles)

Every other case prints its figures and is not judged. That covers the
stall runs, the random run, the paused passes of the reset and die-table runs
and the overflow case, whose rows hold up to 64 segments. Each case prints its
shortest and longest row interval, its mean and whether it was judged. Single
intervals are taken between rows that follow each other in the stream and
are numbered by the row at the beam port, which trails the feeder's row by
the proximity iterations. The workload run also fails when its case holds a
row of more than 32 segments, because its figure would then mean something
else.

The workload case has 52 rows in four contiguous jobs of 13 rows, on one
swath under a small die rotation. It holds 952 records in 480 beats, and no
job holds more than 340 of the 512 records that a job can take. The bands
are:

.. list-table::
   :header-rows: 1

   * - Rows
     - Shapes
     - Segments a row
     - Segments that start in the row
   * - 0 to 9
     - traces at 0, 45 and 90 degrees and octagonal pads, packed to at most
       32 segments a row
     - 4 to 32
     - 0 to 16
   * - 10 to 13
     - 16 short rectangles a row, each inside its row
     - 32
     - 32, with 32 records without crossings beside them
   * - 14 to 17
     - 8 diamonds a row
     - 32
     - 32
   * - 18 to 29
     - 16 bars, 12 rows tall
     - 32
     - 32 in rows 18 and 26, none in the others
   * - 30 to 39
     - 16 diagonal traces over 10 rows, the last one past beam 255
     - 32
     - 32 in rows 30 and 39, none in the others
   * - 40 to 45
     - 8 bars and 8 short rectangles a row
     - 32
     - 32 in row 40, 16 in the others
   * - 46 to 51
     - the mixed layout of rows 0 to 9
     - 12 to 32
     - 0 to 14

Rows 26 and 39 are the first rows of the third and fourth job, where every
edge that continues from the job before is read again. All 32 segments start
there from the feeder's view. In all, 40 rows hold exactly 32
segments: 13 in which all of them start, 18 in which none does and 5 in which
half do. The generator asserts the segment counts of the bands and the record
count of each job.

Every case of the bench's run list takes 32.00 cycles a row on the full-rate
feeder (runs ``test=workload``, ``test=directed`` with ``dense``,
``overlap`` and the rate cases). The rate cases hold rows of 32 segments and
64 records, 16 one-row rectangles a row, in the orders that a list sorted
by first row allows:

.. list-table::
   :header-rows: 1

   * - Case
     - Rows
     - Order of each row's records
     - Queue of 8
     - Queue of 36
   * - ``late_horizontals``
     - 8, one job
     - the 32 without crossings after the edges
     - 38.29
     - 32.00
   * - ``rate_first``
     - 8, one job
     - the 32 without crossings before the edges
     - 37.14
     - 32.00
   * - ``rate_alternate``
     - 8, one job
     - after the edges in even rows and before them in odd rows, runs of 64
     - 39.43
     - 32.00
   * - ``rate_interleaved``
     - 8, one job
     - one without crossings after each edge
     - 32.00
     - 32.00
   * - ``rate_jobs``
     - 24, three jobs
     - runs of 64 at each job boundary, half-full rows inside the jobs
     - 34.61
     - 32.00
   * - ``rate_random``, ``rate_random_2``, ``rate_random_3``
     - 8, 16 and 24
     - shuffled with seeds 11, 12 and 13, 8 to 16 rectangles a row in the
       second and third
     - 32.00
     - 32.00

Four cases outside the run list are run by ``make row-rate-misses``, and
two of them are listed misses. ``make row-rate-record`` prints where each
row's cycles go and each case's bounds. Jobs streamed back to back also have
a stream bound: one header beat a job and two records a beat,
``(E / 2 + J) / R`` for ``J`` jobs.

.. list-table::
   :header-rows: 1

   * - Case
     - Rows
     - Result
     - Read bound
     - Stream bound
   * - ``slivers``: the rectangles of ``late_horizontals`` and one sliver
       between two sub-scanlines a row
     - 7 rows of 32 segments and 68 records
     - 32.00 cycles a row on average, 32 at most
     - 476 / (2 x 7) = 34.00
     - one job
   * - ``slivers_jobs``: four jobs of the rows of ``slivers``
     - 28 rows of 32 segments and 68 records
     - 33.19 on average, 36 at most (the first rows of the third and
       fourth jobs wait for the lead)
     - 1,904 / (2 x 28) = 34.00
     - 956 / 28 = 34.14
   * - ``full_jobs``: four jobs of four rows of ``late_horizontals``'s kind
     - 16 rows of 32 segments and 64 records
     - 32.00 on average, 32 at most (32.27 before release 1.6)
     - 1,024 / (2 x 16) = 32.00
     - 516 / 16 = 32.25
   * - ``one_row_jobs``: eight jobs of one such row each
     - 8 rows of 32 segments and 64 records
     - 32.57 on average, 36 at most
     - 512 / (2 x 8) = 32.00
     - 264 / 8 = 33.00

The sliver rows are held by the edge store's two reads a cycle. One job of
them ends within the lead that the feeder builds at its first row. Four
spend it, and the first rows of the later jobs wait to build it again. ``full_jobs`` and ``one_row_jobs`` are held by the stream's header beats
and by the cycle in which the ingest opens each job's slot. Before the job
slots, ``full_jobs`` took 37.33, because the ingest wrote the third job only
once the first had ended its last row (design review, R31). The items are
open in ``signoff/pending``.

``make port-misses`` runs the listed miss of the port bench, outside CI and
``make signoff``. ``row_rate_rows_without_edges`` ``tall`` is one job of
eight rows loaded with ``run`` low, whose rows 4 and 5 have no active edge of
their own (feeder design notes, section Measured rates). It meets the rate's
conditions and takes 248 or 252 cycles against 224, 268 on release 1.5's
feeder. The case is open in ``signoff/pending``
(``row_rate_rows_without_edges``) and in the design review (R41).

Port cases
----------

``make port-cases`` runs a unit bench of ``dmod_top`` (``tests/ports``) in
the simulator and in Verilator, in CI. It builds its own streams and checks
each result at the ports, one verdict line a run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Pass when
     - Finding
   * - ``cal_stall`` ``buffer``, ``pause``
     - One job of 34 full rows with ``beam_ready`` low, then ``CAL[2]`` and
       ``CAL[60]`` written with gain 0, 6,000 cycles after the last beat,
       while the full buffer (or ``CTRL.pause``) holds row 33
     - both writes get pslverr and every beam of the 34 rows is 255
     - R34
   * - ``cal_stall`` ``none``
     - the same writes with nothing held
     - both writes accepted, every beam 255
     - R34
   * - ``apb_reset_read`` ``sweep``
     - 341 ``CTRL`` reads, each met by a core reset 0.1 ns later than the
       one before, from 3.2 pclk cycles before the completing edge to 0.2
       after it
     - every read ends with pslverr or returns 1
     - R35
   * - ``row_rate_runs`` ``loaded``, ``two_jobs``, ``streamed``
     - eight rows of 16 rectangles, the fifth listing its records without
       crossings first, as one job loaded with ``run`` low, as two jobs, and
       streamed with ``run`` set
     - every ``beam_last`` 32 cycles after the one before, 224 in all
     - R36
   * - ``row_rate_after_lead`` ``wide_rows``, ``pass``, ``slivers``,
       ``kept``
     - the same eight rows as a second job, loaded with ``run`` low behind
       six rows of 80 records, behind a row of 64 records and a row of 40
       active edges that needs a pass, behind seven rows of 68 records, and
       behind the same eight rows; the bench also checks that both banks
       hold a job before ``run`` and that no framing or late-edge error is
       flagged
     - every ``beam_last`` of the second job 32 cycles after the one before,
       224 in all
     - R38
   * - ``row_rate_sparse_rows`` ``shuffled`` and five ``seed_`` variants
     - one job of four rows of 8 active edges and 56 records without
       crossings, then four full rows, every row shuffled by the named
       xorshift seed (``shuffled`` is 0x9e3779b8), loaded with ``run`` low
       and run four times, with the bridge taking the ``run`` write on each
       core cycle modulo 4 after the reset
     - every run 224 cycles, 32 each
     - R39
   * - ``row_rate_long_runs`` ``sparse_row``, ``one_rectangle``,
       ``alternating``
     - full rows around a row of 56 records without crossings before its 8
       edges (a run of 88), around two one-rectangle rows listing their 62
       records without crossings after and before their edges (a run of
       124), and two such pairs among full rows, each at the four run
       offsets
     - every run 224 cycles, 32 each
     - R40
   * - ``row_rate_mixed_rows``, four ``seed_`` variants
     - eight random legal rows of 1 to 16 one-row rectangles and up to 64
       records, edges first, last or shuffled, at the four run offsets
     - every run 224 cycles, 32 each
     - R40

The case ``overflow_jobs`` in the run of ``origin`` and ``overflow`` has a
first job whose every row ends with an overflow pass while the third job is
written round the bank's ring onto the first job's words. Its rows hold up to
80 segments, so its rate is not judged; it is judged bit for bit.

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

We ran the eleven runs on the frozen RTL (``f3459d7``) in Verilator and in
the four-state simulator, with the same output in both. Three fail on the row
rate and the other eight pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Mean cycles a row
     - Longest row interval
     - Verdict
   * - ``test=directed``
     - ``basic``, ``strip_edges``, ``calib``
     - 32.00
     - 32
     - pass
   * - ``test=directed``
     - ``overlap``
     - 36.62
     - 64
     - fail
   * - ``test=workload``
     - ``workload``
     - 52.55
     - 128
     - fail
   * - ``test=directed``
     - ``dense``
     - 54.86
     - 64
     - fail
   * - ``test=directed``
     - ``origin``, ``jobs``, ``framing``, ``late``
     - 32.00
     - 32
     - pass
   * - ``test=resets``, ``test=die_table``
     - unpaused passes of ``basic`` and ``die_entry``
     - 32.00
     - 32
     - pass
   * - ``test=directed``
     - ``overflow``, not judged
     - 114.29
     - 416
     - pass

The feeder of the frozen RTL takes one record every two cycles. The
workload's rows of short rectangles read 64 records each and take 128 cycles,
its rows of diamonds 64 cycles. In ``overlap`` the row that starts 36
records gives an interval of 64 cycles. The workload and ``dense`` runs must pass at 32.0 once the
feeder holds the rate, and the bench's rule is unchanged by that.

Other figures of the same runs in Verilator:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Dose buffer at the high-water mark
     - 249 words, after 55 and 63 reads of ``STATUS``
   * - Length of one run
     - 2,600 to 25,200 ``clk_core`` cycles
   * - Processor time of all eleven runs
     - 3.0 to 3.7 s

The directed run is the longest, because its 258 calibration writes take
about 100 ns each.

The workload stays as short as the one before it, which had 80 rows that
each started at most 8 records:

.. list-table::
   :header-rows: 1

   * - Workload run
     - Rows
     - ``clk_core`` cycles
     - Verilator
     - Simulator, three threads
   * - before
     - 80
     - 3,526 at 32.00 a row
     - 0.17 s
     - 1.0 to 1.1 s
   * - now, frozen RTL
     - 52
     - 3,782 at 52.55 a row
     - 0.17 s
     - 1.1 s

The times are the wall time of one run, and the simulator's includes its
compilation. At 32 cycles a row the new case would take about 2,630 cycles,
28 rows of 32 cycles fewer than before. Its jobs are shorter, and in the
stall runs the dose buffer fills only after the long stream gaps at the
starts of the later jobs. The fill with ``+seed=2`` took 63 reads of
``STATUS``, so the bench now allows 150 reads instead of 60.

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
the ports, and with the reason where none can. The check draws the same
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
       before the first edge, while the reset is still held. Proved by
       ``make mutant-answers``.
   * - tile
     - ``dmod_seg_unit.sv:99``, ``in_first[0]`` stuck at 0 in
       ``k >= in_first`` of crossing 1
     - Equivalent. With ``k`` = 1 the comparison is true for ``in_first`` 0
       and 1 only, and clearing bit 0 maps 1 to 0 and keeps every value of 2
       or more at 2 or more. Odd values of ``seg_first`` already occur in five
       cases, ``workload`` among them. Proved by ``make mutant-answers``.
   * - tile
     - ``dmod_prox_iter.sv:159``, ``pixel_valid`` stuck at 1 in the capture
       of ``u_prox_1``
     - Equivalent under the segment bus rules (proof: run record Answers to the surviving mutants). A row always arrives as 32
       valid pixels in consecutive held cycles, so ``arrival`` is back at 0
       between rows and position 2 is only seen with a valid pixel. The
       stall holds ``pixel_valid`` and the position together. Only row-end
       beats less than 32 cycles apart, which the feeder never sends, could
       make the capture fire on an invalid pixel.

The feeder's two earlier survivors (``dmod_feeder_prep.sv:92`` and
``dmod_edge_setup.sv:139``) are gone with its rewrite, and no new one has
appeared there.

Stall under the sustained workload
----------------------------------

The requirements ask for a sustained-workload run with the stall raised on
random cycles, bit-exact output and a measured stall-to-hold latency of 4
cycles or fewer. ``make stall-workload`` runs the bench in
``tests/stall_workload/`` on the workload case twice, once on the RTL and once
on the routed top with the routed tile in all eight places, and writes both
runs into one log. The bench drives ``dmod_top`` at its ports and raises each
of the three causes of the stall in its own way:

.. list-table::
   :header-rows: 1

   * - Cause
     - Stimulus
     - Condition register
   * - Dose buffer at its high-water mark
     - ``beam_ready`` low until the mark is reached, then high in 45% of the
       cycles of an open phase of 1 to 1,500 cycles, then low again. A fill
       is given up after 6,000 cycles, because the last rows of a case may
       not reach the mark.
     - ``u_dose_buffer.hw_q``
   * - Edge stream empty mid-row
     - a gap of 1 to 200 cycles with ``s_axis_tvalid`` low before 10% of the
       beats
     - ``u_feeder.starve_q``
   * - ``CTRL.pause``
     - a write of ``run`` and ``pause`` after 1 to 120 ``pclk`` cycles, and a
       write of ``run`` alone 0 to 20 cycles after that write completes
     - ``u_regs.pause_q``

A sink that is faster than the pipeline never brings the buffer to its mark,
so the fill phase is needed for the high-water events. The bench samples the
three condition registers in every cycle. Each rise of one of them counts as
one event of its cause.

We measure the latency from the OR of the condition registers, which is what
the stall root registers at the next edge, to every clock gate that the stall
drives. A probe on each gate records whether the gated clock rose in the
cycle. For every change of the OR, the latency is the number of edges until
the gate follows it, and the search for the next change starts after the
gate has followed the one before, so a pulse of one cycle is measured at both
of its ends. Raise and release are both held to the bound. A gate that holds
with no condition in the 16 cycles before it has an enable other than the
stall and fails the run.

The RTL run binds the probe into ``dmod_clock_gate``. The netlist run binds it
into every kit clock gate cell (``ICG*``) and reads the condition registers at
the flops whose names end in ``hw_q``, ``starve_q`` and ``pause_q`` in their
units. ``netlist_probes.py`` finds them in the netlists and writes the binds.
It fails when a register is missing or appears twice, or when the top or the
tile has no clock gate. The bench fails unless it has probed exactly the
number of gates that the script counted. On the RTL, where no script counts
them, every tile must have as many gates as tile 0.

A run fails on any of these:

* a beam word that differs from ``expect.hex``, a word too many or too few,
  or ``STATUS[1:0]`` other than the case's
* a latency above the bound (4, or ``+max_latency``) at any gate, for a raise
  or a release
* a cause with no event, or a condition register that is unknown while the
  workload runs or set before it starts
* a tile with a gate count other than the script's, or no gate at all
* a ``CTRL`` write answered with ``pslverr``, or no finish within the cycle
  limit

.. list-table:: Settings
   :header-rows: 1

   * - Make variable or plusarg
     - Meaning
   * - ``STALL_WORKLOAD_SEED``
     - seed of the simulator, 1 by default
   * - ``STALL_WORKLOAD_CASE``
     - case under ``tests/cases/``, ``workload`` by default
   * - ``STALL_WORKLOAD_TOP_NETLIST``, ``STALL_WORKLOAD_TILE_NETLIST``
     - the routed netlists, under ``$(BUILD)`` by default
   * - ``STALL_WORKLOAD_ARGS``
     - plusargs for both runs
   * - ``+ready_percent``, ``+open_max``, ``+fill_max``
     - the sink's pattern
   * - ``+gap_percent``, ``+gap_max``
     - the stream gaps
   * - ``+pause_gap_max``, ``+pause_max``
     - the pauses, in ``pclk`` cycles
   * - ``+words=N``
     - check the first N beam words only, for a shorter netlist run
   * - ``+max_latency=N``, ``+probe_delay=N``, ``+corrupt_word=N``
     - bad inputs: a lower bound, gate holds seen N cycles late, and one bit
       of expected word N inverted

The netlist run reads the netlists as they lie and never starts the layout.
It takes the whole case, because the routed top simulates about 250
``clk_core`` cycles a second on 3 threads. The results are in the run
record, Stall under the sustained workload.
