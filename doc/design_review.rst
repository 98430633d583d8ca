Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each finding below comes with
the concrete case that fails. A second round of cases (R15 to R18) was raised
later against the same plan and is handled the same way. The plan and the
specification carry every fix, and no requirement was eased.

Bench runs are named by their plusargs (``test=...``) in the verification plan
(Verification plan, section Runs). Model cases are the folders of ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile 1 needs tile 0's pixel 31 of the window's bottom row for its
       pixel 0. In natural drain order it arrives a row late, and each
       iteration would need three rows of line buffer.
     - serious
     - The drain starts with pixels 30 and 31, iteration 1 emits from pixel 31
       and iteration 2 in order. Two rows of line buffer and a few column
       registers per iteration.
     - case ``strip_edges`` (edges on beams 31/32 and 223/224), bench run
       ``test=directed``
   * - R2
     - A stall on every write phase never lets a word out, and a held slot
       counter moves a write onto the read slot of a single-port macro.
     - serious
     - The held pipeline ends at the packer's assembly register. The write
       register and the slots run free, and the high-water mark counts both
       registers.
     - stall test run with a condition on every fourth cycle, aligned to the
       write slot; bench run ``test=stalls``
   * - R3
     - With 16 lanes a segment over pixels 70 to 89 takes two cycles in one
       tile only, and the tiles leave lockstep.
     - serious below 32 lanes
     - ``SEG_LANES`` is 32, so every strip pixel is updated in one beat. The
       package refuses another value, and the two-beat path is not built.
     - elaboration check in ``dmod_pkg``; no run, since no segment can need
       two beats at 32 lanes
   * - R4
     - A 16-bit record reaches only +/-512 pixels, so a wide die cannot be
       described in 26-bit coordinates.
     - serious
     - The header carries a 26-bit job origin, records are offsets from it
       and the host splits edges at the window.
     - case ``origin`` (origins near the 26-bit limits, large rotations),
       bench run ``test=origin``
   * - R5
     - A core reset while ``tready`` is registered high drops a counted beat.
       An APB access acknowledged across a core reset completes against
       registers in reset.
     - serious
     - Port handshakes are gated by the asynchronously asserted synchronizer
       outputs. The bridge answers ``pslverr`` while the core is in reset and
       waits for a low acknowledge after a pclk reset.
     - bench run ``test=resets``
   * - R6
     - After a core reset mid-job a record beat is taken as a header, and an
       early ``tlast`` starves the feeder forever.
     - serious
     - ``tuser`` marks headers. A bank closes at ``tlast`` or the count. Bad
       headers and short jobs set a sticky framing error and beats are
       dropped up to the next header.
     - case ``framing``, bench runs ``test=framing`` and ``test=resets``
   * - R7
     - 17 vertical traces give 34 active edges in a row, and a 32-entry table
       deadlocks or drops the 33rd.
     - serious
     - Extra passes re-read the edges that did not fit, and the closed form
       gives the same crossing bits.
     - case ``overflow`` (33 and 64 active edges), bench run
       ``test=overflow``
   * - R8
     - A calibration write lands before or after a pixel depending on the
       stall pattern, and a die-table write splits a running job between two
       shifts.
     - serious
     - The die entry is latched with the header. Calibration writes are
       accepted only while idle and get ``pslverr`` otherwise.
     - case ``die_entry``, bench run ``test=die_table``
   * - R9
     - The last rows of the last job never reach the beam port, because each
       correction step needs the row below.
     - serious
     - Two flush rows follow a job with the last-job flag. The specification
       fixes what the first and last rows of a job see outside the job.
     - every bench run checks that all rows of its last job arrive
   * - R10
     - A row-end marker in a bus cycle of its own makes a 32-segment row take
       33 cycles.
     - minor
     - The marker is a flag on the row's last segment, or a flag-only beat
       for an empty row.
     - ``FIGURE row_cycles`` of bench run ``test=workload``, held by the
       goal ``bench_row_cycles``
   * - R11
     - Tile 0's own pixel 0 wired back to its west input is valid in a
       different window than a neighbour's pixel 31.
     - minor
     - The tile notes fix the cycle in which every exchange register is
       written and captured.
     - case ``strip_edges`` (shapes on beams 0 and 255), bench run
       ``test=directed``
   * - R12
     - A 56 x 92 um tile leaves no room for the 8 to 24% of cell area that
       ASAP7 adds between the scan netlist and routing.
     - serious
     - The tile is sized at 58% of its expected routed area and the die is
       derived from the stack, then corrected by the first placement.
     - first placement of both levels, measured by the floorplan check
   * - R13
     - Four SRAMs along the west edge draw about 7 W/mm2, and a bump cell
       there sees more drop than a 2% top share.
     - serious
     - 0.5% in the tile and 2.5% at the top. Bumps are modelled as pad-sized
       sources, with a strap pair over each SRAM group.
     - the sign-off command's ir check at both levels, fed from the bump map
       of the integration notes
   * - R14
     - The sign-off command's ``utilisation_pct`` counts tile outlines and
       reads near 80% against the plan's 54%.
     - minor
     - The project's floorplan check reports the plan's figure under its own
       name, and the documents say how both are counted.
     - floorplan check in CI (``plan_utilization_pct``)
   * - R15
     - Empty rows after every job make a job of 16 rows take 19 row times,
       and the last row of one job is corrected against an empty row where
       the next job continues the die.
     - serious
     - The next job's first row follows directly. A ``cont`` flag on each
       row says whether it continues the row before it, and flush rows follow
       only a job with the last-job flag.
     - case ``jobs`` (contiguous and separate jobs), bench runs
       ``test=jobs`` and ``test=workload`` (three contiguous jobs at 32
       cycles a row)
   * - R16
     - A core reset of a few nanoseconds while an APB write waits lets the
       core side perform the write after the reset, while the host gets
       ``pslverr``.
     - serious
     - After a core reset the core side ignores the request until it has
       seen the synchronized request low.
     - bench run ``test=resets`` (short core reset during a waiting write,
       register read back)
   * - R17
     - A job can latch a die entry of which only ``tx`` is new, and the
       moment of the latch was open.
     - serious
     - ``tx`` and ``ty`` are staged and the ``rot`` write commits the whole
       entry. The entry is latched into the bank's copy in the cycle the
       header is accepted.
     - bench run ``test=die_table`` (half-written entry not seen)
   * - R18
     - A new header inside an unfinished edge list either hangs the block or
       is stored as two edges.
     - serious
     - Such a header is a framing error that closes the current bank at the
       records written, and the beat is then taken as the next header.
     - case ``framing``, bench run ``test=framing``

Review of the full-rate feeder and the outline
----------------------------------------------

The feeder that takes two records a cycle and the outline of 373.248 x
233.712 um were reviewed once both levels were routed (top run route-9, tile
run route-8), from the requirements, the specification and the physical plan
alone. Each case was worked on the routed DEF files, the stage reports, the
partial sign-off run of the routed top, and timing sessions of our own on the
routed top DEF with the tile's Liberty views and the top's extraction, one
corner a session (SS and FF). Row times come from the feeder bench in the
simulator, on cases written outside the tree with the model's case writer.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Eight rows of 16 one-row rectangles hold 32 segments and 64 records
       each. With each row's 32 horizontal edges listed after its 32 vertical
       ones, which a list ordered by first row allows, the feeder bench
       measures 39.11 cycles a row on average and 42 at most. The same rows
       with the edges alternating take 32.00. One sliver of 1/32 pixel more in
       each row (68 records, still 32 segments) gives 33.62 and 35, because
       the fetch reads two records a cycle. The specification says that every
       row of at most 32 segments takes 32 cycles.
     - serious
     - Release 1.2 deepens the queue in front of the divider from 8 to 36
       divisions, so the fetch unit reads through the longest run of records
       without crossings (64) while the divider works on the edges before
       it (feeder design notes, section Front end). The slivers stay above
       32 cycles, since a row that starts 68 records cannot be read in 32 at
       two records a cycle.
     - rate cases ``late_horizontals``, ``rate_first``, ``rate_alternate``,
       ``rate_interleaved``, ``rate_jobs`` and three random orders in the
       bench run ``test=directed`` (32.00 each); ``slivers`` at its read
       bound of 34.00 in ``make row-rate-misses``
   * - R20
     - The partial sign-off run of route-9 fails ``electrical`` at SS in
       both modes with 4 pins above the slew limit of 320 ps, the worst
       ``_050493_/A1`` at 369.6 ps. All four are on ``scan_mode``, which is
       inverted by an ``INVx2`` at the centre of the spine and then drives
       300 um of wire to reset logic in the east column (x = 326 um) and
       the west (x = 82 um). Our own session at SS finds the same four
       pins. The final stage's electrical report of that database is empty.
     - serious
     - Buffer the inverted ``scan_mode`` toward both ends, or invert it
       beside each reset synchronizer. The final stage must list every pin
       over the slew limit at SS, so that the flow fails before sign-off.
     - sign-off check ``electrical`` (``signoff-top``)
   * - R21
     - The partial sign-off run also fails ``slack``, only because nothing
       fails under the row ``dmod_top:slack`` of the open items any more.
       Hold is +11.2 ps at FF and +29.1 ps at SS, and the miss on
       ``s_axis_tdata[103]`` is gone. The row ``utilization`` still says
       both levels lie below their targets, while route-9 reads 54.5% and
       route-8 58.7% by the plan's definition.
     - minor
     - Both rows leave ``signoff/pending``.
     - sign-off check ``slack`` (``pending/*``), ``check-layout-top`` and
       ``check-layout-tile`` (``plan_utilization_pct``)
   * - R22
     - The specification places each stall tap (edge 2) in the spine beside
       its tile's pins. In route-9 all eight taps stand within 5 um of the
       stall root at the centre of the spine, so the wires to the tile pins
       run 18 to 132 um (132 um to ``u_tile_3`` and 120 um to ``u_tile_7``,
       each through one buffer). Every hop still has one register, so the
       latency stays at 4 cycles. At SS the conditions reach the root with at
       least 439 ps of slack, the root reaches the taps with 741 ps, the taps
       reach the tile pins with 531 ps and the tiles' unit stall registers
       reach their gate enables with 593 ps. Hold at FF is at least 48 ps on
       the top's hops.
     - minor
     - No change to the layout. The stall table of the specification gives
       the taps beside the root at the centre of the spine.
     - ``flat-timing-top``, and ``stall-test`` for the 4 cycles
   * - R23
     - Against the bump grid of the top's sign-off configuration, the dose
       buffer's ``u_ram_2`` lies 49 um from its nearest VDD bump (centre to
       centre), as far as the south-east SRAM of the first outline, which
       dropped 2.42% (run signoff-8). ``u_ram_0``, ``u_ram_1`` and
       ``u_ram_3`` lie 23, 28 and 8.5 um from one, and the edge-list SRAMs
       13 to 45 um. The keep-out removes the VSS bump at (362.5, 225) um, so
       ``u_ram_3`` lies 42 um from VSS. The partial sign-off run reads 1.44%
       of VDD at ``u_ram_2`` and 1.63% of VSS at ``u_ram_3``. The worst of
       the die is 1.82% of VDD, on the cells between the two SRAM columns
       at (351.8, 145.0) um, and 1.67% of VSS at the edge store's
       ``u_ram_1``, against 2.5%. These are estimates with 5 mW assumed per
       SRAM.
     - minor
     - No change to the grid. The physical plan says that only ``u_ram_3``
       stands beside a VDD bump and gives the drops of route-9.
     - sign-off check ``ir`` of both levels (the tile reads 0.28% against
       0.5%)
   * - R24
     - Route-9 has 59,140 cells in the top without taps and fill, against
       the ceiling of 100,000, and route-8 has 24,162 in the tile, against
       46,000. The block then holds 252,436 placed cells, 27% more than the
       198,000 of the requirements, and the top's own logic is 4.2 times the
       14,000 given there. SLVT is 6.7% of the top's cells and 2.3% of the
       tile's.
     - minor
     - No change to the design. The hand-off gives chip integration the
       routed counts of both levels.
     - sign-off check ``size``
   * - R25
     - The detailed router leaves six spacing markers uncounted, all on M8
       between the VDD straps and the keep-out. The VDD straps end at
       x = 327.352 um, 0.896 um short of the keep-out, while the VSS straps
       end at 327.125 um and raise none. The router's own DRC check on the
       routed top lists them from y = 194 to 228 um.
     - minor
     - Release 1.1's keep-out ECO, a metal-only stage on release 1.0's
       routed database, ends the seven M8 VDD straps at 327.248 um, 1.000 um
       from the keep-out, and narrows their M7-M8 vias, so that every shape
       of the top keeps its layer's spacing against a wide shape from the
       keep-out, on every routing and cut layer (run record Keep-out ECO of
       the top). From release 1.2 the grid stage makes the same trim right
       after pdngen, and the ECO stage is gone (run record Keep-out spacing
       at the grid stage).
     - keep-out spacing in ``check-keepout-grid`` and ``check-layout-top``,
       seen failing on the grid without its trim (``check-keepout-bad``); the
       top's whole sign-off run (``grid``, ``ir``, ``drc``)
   * - R26
     - The top's die is 373.248 x 233.712 um (87,232.5 um2, 1.597:1) with a
       core of 371.088 x 231.39 um. The tile's die is 61.56 x 109.608 um
       (6,747.5 um2) with a core of 60.48 x 108.27 um. The plan's
       utilization reads 54.5% at the top (9,369.4 + 8 x 3,842.8 + 5,617.9
       um2 over the core less the keep-out) and 58.7% in the tile. The
       keep-out runs from (328.248, 188.712) um to the corner on every
       routing and cut layer and for placement, and no cell, row, pin, wire
       or supply shape reaches into it. Every pin is on its side and layer,
       ``beam_*`` from 43.7 to 102.8 um on the east edge and the clock,
       resets and scan in the channel between ``u_tile_6`` and
       ``u_tile_5``.
     - none
     - no change needed
     - ``check-layout-top``, ``check-layout-tile``, sign-off goal
       ``die_area_um2``
   * - R27
     - The tiles stand at x = 68.688, 133.056, 196.992 and 261.36 um, so the
       channels are 2.808, 2.376 and 2.808 um rather than 2.592 um each,
       because the tile pitch is 148.5 steps of the 0.432 um macro grid. The
       spine is 11.784 um with 9.45 um of rows. The exchange wires across
       the channels are straight, 2.4 to 2.8 um, with at least 519 ps of
       setup slack at SS and 52 ps of hold at FF. Between ``u_tile_3`` and
       ``u_tile_4`` the 40 wires run 29 to 155 um, against 28 to 108 um in
       the plan, round the dose buffer with up to two buffers, one of them
       between its SRAM columns. They keep 491 ps and 97 ps.
     - none
     - No change needed. The physical plan gives the channels, the spine's
       rows and the exchange round the east end as placed.
     - ``flat-timing-top``, sign-off check ``slack``
   * - R28
     - The beam pins lie under the dose buffer, whose SRAMs start at
       y = 103.25 um, and each pin is 1.2 to 2.7 um of wire from its
       register. At SS ``beam_ready`` reaches the beam port's registers with
       95 ps of slack and the outputs keep at least 157 ps. Hold at FF is
       22 ps from ``beam_ready`` and 46 ps at the outputs. The dose buffer's
       SRAMs under the keep-out keep at least 361 ps at their inputs and
       490 ps at their outputs at SS, and 17 ps of hold at FF, all estimates
       from the typical SRAM view.
     - none
     - no change needed
     - sign-off check ``slack`` (port budgets), ``flat-timing-top``
   * - R29
     - Each tile's 229 segment pins come from its own tap registers
       ``g_tile[j]``, one stage after the feeder's output register, and land
       on the input registers of ``u_seg_unit`` on the tile's south edge,
       which faces the spine in both rows. The wires run 2.3 to 86 um. At SS
       the taps are reached with at least 344 ps of slack and the tiles with
       542 ps, and hold at FF is 27 ps and 46 ps. No tile left its row. The
       rows stand at y = 122.688 and 1.296 um, and ``u_tile_3`` ends 5.3 um
       west of the keep-out, which displaces the dose buffer instead.
     - none
     - no change needed
     - ``flat-timing-top``, sign-off check ``slack``
   * - R30
     - Cell area over row area in route-9 is 7,592 over 11,547 um2 (65.8%)
       in the west column, 1,038 over 2,403 um2 (43.2%) in the spine and 739
       over 5,135 um2 (14.4%) in the east column. The plan expected 62% of
       12,300 um2 in the west and about 900 um2 in the east. The west column
       routes with no detailed-route violation, the global route's remaining
       congestion (10 gcells) lies in the spine, and the worst setup path,
       in the feeder's transform, keeps 36.9 ps at SS.
     - none
     - No change needed. The physical plan takes the column figures of
       route-9.
     - ``route-top``, ``check-layout-top``
   * - R31
     - Four jobs of four rows of 32 segments and 64 records each, streamed
       back to back (case ``full_jobs``), take 37.33 cycles a row in the top
       bench, 108 at most, against a read bound of 32.00. The ingest writes
       the third job into bank 0 only once the first job has ended its last
       row, the edge store refuses reads of a bank while it is written, so
       the feeder reads the third job's first word 128 cycles later, when
       the second job's rows have ended, and its first row ends 107 cycles
       after that read. The feeder bench, with every record written at the
       start, runs the case at 32.18.
     - serious
     - Not fixed in release 1.2, where a trial that gave the bank back once
       the admission had seen the job's list end took the case to 35.20.
       Fixed after it: four job slots over the two banks, each bank a ring
       of 256 words, and the ingest writes a job only into words that the job
       two slots back no longer reads (interface specification, section Edge
       store and job slots). ``full_jobs`` takes 32.27 cycles a row, against
       a stream bound of 32.25 (4 header beats and 512 record beats over 16
       rows). Eight jobs of one full row (``one_row_jobs``) take 33.14
       against a stream bound of 33.00. Both stay listed above 32, each at
       its stream bound.
     - ``make row-rate-misses``, ``make row-rate-record``, case
       ``overflow_jobs`` in the feeder bench (every word read checked) and in
       the top bench's run list; listed in ``signoff/pending``
   * - R32
     - In the first release build of 1.2 (rel-4), ``make correlation-top`` fails.
       At SS the layout's extraction reads the hold slack of
       ``g_tile[7].dose_q[5]/SI``, a scan input of a segment tap, at +54.14 ps
       and sign-off's at +41.94 ps, 12.20 ps more optimistic, while the
       layout repairs hold with a margin of 10 ps. Sign-off's hold keeps
       +11.9 ps at FF and +30.1 ps at SS.
     - minor
     - Fixed in the release build rel-5 of 1.2: a hold margin of 13 ps at the
       top, the margin that the check derived. route-13 (partial run
       signoff-26) read 9.65 ps of optimism at the same endpoint; in rel-5
       ``make correlation-top`` passes with 8.23 ps at
       ``g_tile[5].dose_q[5]/SI`` (FF), and sign-off's hold is +13.7 ps at FF
       (signoff-29).
     - ``make correlation-top`` in ``make signoff`` (rel-5)
   * - R33
     - Release 1.2's top reads 57.4% by the plan's definition, routed, against
       the target of 54%, and ``make check-layout-top`` passed it, since the
       check failed a routed level only below its target. The README gave
       the figure without calling it a miss, and ``signoff/pending`` did not
       list it.
     - major
     - Fixed for release 1.3. The layout check fails a routed level more
       than one point from its target either way, and fails release 1.2's
       top. The top's area went mostly into hold cells (801.6 um2), which the
       kit's delay cells, chains ordered on the clock tree's leaves, a hold
       margin of 6 ps after the extraction's correction and no padding in
       the ECO bring to 169.2 um2. The die widens to 385.344 um in the west
       column. route-15 reads 54.8%.
     - ``make check-layout-top``, ``make area-record`` (run record Area
       recovery of the top)
   * - R34
     - A ``CAL`` write accepted while the stall holds a job's last row
       changes part of that row. The idle rule counted 64 free-running
       cycles after the last row end, but the dose map moves only on the
       gated clock. With ``beam_ready`` low, ``CAL[60]`` written 6,000 cycles
       after the job's last beat gave beam 60 of row 33 dose 0 and beam 2
       dose 255.
     - major
     - Fixed for release 1.4. The quiet count advances only on edges that
       the tiles' clock gates pass, and both writes get pslverr with every
       beam at 255, for the full buffer and for ``CTRL.pause``.
     - ``make port-cases`` (``cal_stall`` ``buffer``, ``pause`` and
       ``none``), in CI
   * - R35
     - A ``CTRL`` read met by a core reset 1.1 to 1.9 pclk cycles before
       the edge that completes it returns 0 without pslverr. The bridge
       cleared its read data and error with the core reset tap, two pclk
       edges before the front end sees the reset.
     - major
     - Fixed for release 1.4. ``ack_rdata`` and ``ack_error`` have no
       reset. Of 341 reads swept across three pclk cycles, 120 end with
       pslverr and 221 return 1 (86 returned 0 before).
     - ``make port-cases`` (``apb_reset_read``), in CI
   * - R36
     - Rows of 32 segments and 64 records lose 16 cycles behind a run of
       records without crossings longer than any earlier run of the job.
       The scan took each ticket as soon as it was issued, so the front end
       never ran ahead. Eight rows whose fifth lists its records without
       crossings first took 240 cycles instead of 224.
     - major
     - Fixed for release 1.4. The first row of a job started from idle
       waits up to 32 cycles for the lead (feeder design notes, section
       Admission and row tickets), and from release 1.5 the first row of a
       job behind another job waits as well (R38). The case takes 224
       cycles as one job, as two and streamed with ``run`` set.
     - ``make port-cases`` (``row_rate_runs``), in CI
   * - R37
     - ``flat-timing-top`` could not fail. It wrote the flat WNS and
       spread of both corners and passed once the reports existed.
     - major
     - Fixed for release 1.4. ``scripts/flat_check.py`` fails on a WNS
       below 0 at either corner, on a spread above 100 ps and on a missing
       or unreadable figure. ``make flat-limits-bad`` sees it fail on four
       edited copies of the reports.
     - ``make flat-timing-top`` and ``make flat-limits-bad`` in
       ``make signoff``
   * - R38
     - A job that meets the rate's conditions misses it behind a job that
       spent the lead. The feeder built the lead only at the first row after
       idle, and rows of more than 64 records or an overflow pass spend it
       without the feeder going idle. The eight rows of R36 took 240, 232
       and 228 cycles behind six rows of 80 records, a row that needs a
       pass and seven rows of 68 records.
     - major
     - Fixed for release 1.5. Behind another job the first row waits until
       the fetch unit has asked for 146 records of its job (feeder design notes,
       section Admission and row tickets), 192 records from release 1.6
       (R40). The eight rows take 224 cycles behind each of the three, and
       behind their own eight rows.
     - ``make port-cases`` (``row_rate_after_lead``), in CI
   * - R39
     - One job that meets the rate's conditions, four sparse rows (8
       active edges and 56 records without crossings each) and then four
       full rows, each row shuffled, takes 228 to 236 cycles against 224,
       depending on the seed and the cycle of ``run``. Every divider stage
       moved on one enable, so an empty stage held through a stall of the
       admission reached the admission in the middle of a window, left a
       slot of the ring free, and the next row waited for that slot to come
       round again.
     - major
     - Fixed for release 1.6. A divider stage, and the first row unit's first
       stage, also load while a stage at or after them is empty (feeder
       design notes, section Front end). Six seeds take 224 at every run
       offset.
     - ``make port-cases`` (``row_rate_sparse_rows``, six seeds), in CI
   * - R40
     - A row of fewer than 32 active edges may hold up to 63 records
       without crossings before or after its edges, so a legal list holds
       runs of up to 126 such records, where the division queue of 36 and
       the lead were sized for runs of 64. Full rows around a row of 56
       such records before its 8 edges took 232 cycles, two rows of one
       rectangle listing 62 such records after and before their edges 232
       or 236, and two such pairs 236.
     - major
     - Fixed for release 1.6. The division queue holds 60 entries, and the
       first row of a job waits until 192 of its records are read (feeder
       design notes, sections Front end and Admission and row tickets). The
       three jobs and four seeds of random legal rows take 224 at every run
       offset.
     - ``make port-cases`` (``row_rate_long_runs``, ``row_rate_mixed_rows``),
       in CI
   * - R41
     - Rows without an active edge of their own. Where the edges of row 3
       run through rows 4 and 5, and rows 4 and 5 hold 64 records without
       crossings each, the ticket of row 3 waits for the first edge of row
       6, 160 records on, and the job takes 248 or 252 cycles against 224.
     - major
     - Open (``signoff/pending``, ``row_rate_rows_without_edges``). A lead
       that covers such rows would have to grow with their number.
     - ``make port-misses`` (``row_rate_rows_without_edges``), outside CI

The top bench was not run on the cases of R19, only the feeder bench. The
sign-off run of the routed top was partial, without the bench, equivalence,
DRC and LVS, so the keep-out was checked in the DEF and not in the GDS, and
its ``goals`` check errs only because no bench measured
``bench_row_cycles``. The tile's whole sign-off run of route-8 was still going
when this was written, with every check from ``lock`` to ``drc`` passed.
