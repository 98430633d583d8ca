# Gargzdai-DMOD

Gargzdai-DMOD is the die-shift edge-placement dose modulator of the raster engine ASIC of a
multi-beam laser direct imager for fan-out panels. It turns each die's edge list into 8-bit doses
for one 256-beam write head, shifted and rotated by the die's measured drift. A feeder at the top
transforms the edges and broadcasts one row segment per cycle to eight hardened 32-beam tiles,
which accumulate exact area, map coverage to a calibrated dose and run two iterations of
proximity correction. The top packs eight doses a cycle into the dose buffer and streams them to
the serializer. The block is built on ASAP7 for 1.0625 GHz (941 ps) at the SS corner.

![The routed top level, labelled](doc/top_layout.png)

The routed top of release 1.6 (385.344 x 233.712 um, drawn from the GDS of run rel-12): the
edge-list SRAMs and the feeder in the west column, the eight tiles (their cells in light blue) in two
rows about the spine, the dose buffer's SRAMs under the PLL keep-out at the north-east, and the beam
port below them. SRAMs are amber, the top's own cells grey and its M3 to M7 wiring faint. The picture
is made by `scripts/layout_view.py` from the top's GDS (`make picture-top`).

## Releases

| Release | Commit | Runs | Result |
| --- | --- | --- | --- |
| 1.6 | `7ebcb85` | rel-12: `make signoff` on a clean checkout, with signoff-49 (tile) and signoff-50 (top); release bars signoff-51 and signoff-52 | both levels SIGNOFF PASS (tile 27 checks, top 29), 20 of 21 own checks (`check-layout-top` failed: plan utilization 56.7% against 54% within a point); release bars: tile 28 checks, top 30 checks |
| 1.5 | `f8c16be` | rel-11: `make signoff` on a clean checkout, with signoff-45 (tile) and signoff-46 (top); release bars signoff-47 and signoff-48 | both levels SIGNOFF PASS (tile 27 checks, top 29), 20 of 21 own checks (`correlation-top` failed: the layout's hold 6.12 ps more optimistic than sign-off's at one endpoint, against a margin of 6); release bars: tile 28 checks, top 30 checks |
| 1.5, first build (stopped) | `a411566` | rel-10, stopped during the tile's whole run | the lead compared the admission's job, not the ticket's, so a one-row job held the rows before it; mended in `e9ca107` |
| 1.4 | `ea320b8` | rel-9: `make signoff` on a clean checkout, with signoff-41 (tile) and signoff-42 (top); release bars signoff-43 and signoff-44 | both levels SIGNOFF PASS (tile 27 checks, top 29), 21 of 21 own checks; release bars: tile 28 checks, top 30 checks |
| 1.4, first builds (withdrawn) | `25d12c6`, `09d708a` | rel-7, with signoff-39 (tile) and signoff-40 (top); rel-8 | rel-7: tile SIGNOFF PASS, top failed `electrical` (no buffer at `s_axis_tlast`); rel-8 stopped at the clock tree stage; superseded by `ea320b8` |
| 1.3 (candidate, superseded) | `0dc63c6`; `ce895c4` mends two bad cases | rel-6: `make signoff` on a clean checkout of `0dc63c6`, with signoff-34 (tile) and signoff-35 (top); release bars signoff-36 and signoff-37 | both levels SIGNOFF PASS (tile 27 checks, top 29), release bars pass (tile 28, top 30), 18 of 20 own checks: `check-keepout-bad` and `handoff-bad` failed, because the wider outline left their bad inputs clean; at `ce895c4` both bad cases fail as they must on rel-6's build, but no whole `make signoff` has run on it |
| 1.2 | `35fa584` | rel-5: `make signoff` on a clean checkout, with signoff-28 (tile) and signoff-29 (top); release bars signoff-30 and signoff-31 | both levels SIGNOFF PASS (tile 27 checks, top 29), 20 of 20 own checks; release bars: tile 28 checks, top 30 checks |
| 1.2, first build (withdrawn) | `de1858e` | rel-4, with signoff-22 to signoff-25 | both levels SIGNOFF PASS, 17 of 18 own checks (`correlation-top` failed) and `full_jobs` 5.33 cycles a row above its bound; superseded by `35fa584` |
| 1.1 | `012b81f` | rel-2: `make signoff` on a clean checkout, with signoff-17 (tile) and signoff-18 (top after the keep-out ECO); release bars signoff-19 and signoff-20 | both levels SIGNOFF PASS (tile 27 checks, top 30 with `frozen`), 17 of 17 own checks; release bars: tile 28 checks, top 31 checks |
| 1.0 | `dea07b0` | rel-1: `make signoff` on a clean checkout, with signoff-11 (tile) and signoff-12 (top); release bars signoff-13 and signoff-14 | both levels SIGNOFF PASS, 13 of 13 own checks |

The repository holds no release tag; each release is named by its commit and is rebuilt at it.

Release 1.6 mends two row-rate defects at the top's ports and leaves the tile as it was (run record
Release 1.6; design review, R39 to R41):

* Rows of fewer than 32 active edges may hold up to 63 records without crossings before or after
  their edges, so runs of up to 126 such records are legal. The feeder's division queue holds 60
  divisions, and the first row of each job waits until the fetch unit has asked for 192 of the
  job's records. Full rows around a row of 56 such records, two one-rectangle rows around a run of
  124 and two such pairs take 224 cycles (`row_rate_long_runs`).
* A divider stage also loads while it or a stage after it is empty, so no empty stage waits
  through a stall while divisions wait. Sparse rows followed by full rows, shuffled with six seeds,
  and random legal rows with four seeds take 224 cycles at every run offset
  (`row_rate_sparse_rows`, `row_rate_mixed_rows`).
* The top's own logic grows to 67,027 cells in synthesis, and its plan utilization to 56.7%, which
  misses the target of 54% (`signoff/pending`, `top_utilization`).
* Rows without an active edge of their own still let the lead fall behind, a listed miss
  (`make port-misses`, `row_rate_rows_without_edges`).

Release 1.5 mends a row-rate defect at the top's ports and leaves the tile as it was (run record
Release 1.5; design review, R38):

* A job that met every condition of the rate lost 4 to 16 cycles when the job before it had spent
  the feeder's lead, on rows of more than 64 records or on an overflow pass, because the feeder
  built the lead only after idle. The first row of a job behind another job now waits until the
  fetch unit has asked for 146 of the job's records. The eight rows of `row_rate_runs` take 224
  cycles behind six rows of 80 records, behind a pass and behind seven rows of 68 records (240,
  232 and 228 in release 1.4), and behind their own rows as before (`make port-cases`,
  `row_rate_after_lead`).
* The specification allows a job's first and last `beam_last` words to lie up to 4 cycles further
  apart than 32 a row, because a row leaves on the dose buffer's four-cycle write slots.
* The integration notes describe this release and its runs.
* One job of four sparse rows and then four full rows, each shuffled, takes 228 cycles against
  224, on release 1.4's feeder as well. It was a listed miss of release 1.5 (R39), mended in
  release 1.6.

Release 1.4 mends three defects at the top's ports and a flat timing check that could not fail,
and leaves the tile as it was (run record Release 1.4; design review, R34 to R37):

* A `CAL` write is accepted only after 64 cycles without a row end in which the pipeline moved, so
  a row held in the dose map by the stall keeps its calibration. Before, a write 6,000 cycles after
  a job's last beat, with the full buffer holding its last row, changed one beam of that row.
* The bridge's read data and error have no reset. A read met by a core reset in its last pclk
  cycles now returns the register's value or pslverr (86 of 341 swept reads returned 0 before).
* The first row of a job started from idle waits up to 32 cycles, so the feeder runs ahead of the
  rows. Eight rows of 32 segments and 64 records whose fifth row lists its records without
  crossings first take 224 cycles, as one job, as two and streamed (240 before).
* `flat-timing-top` fails on a WNS below 0 at either corner and on a spread above 100 ps, and
  `make flat-limits-bad` sees it fail on edited reports.
* The top's layout keeps each port's buffer from the later setup repair, which had removed the
  buffer of `s_axis_tlast` in the first release run.
* `make port-cases` checks the three defects at the ports, in CI.

Release 1.3 brings the top back to its utilization target of 54% by area recovery and leaves the
RTL and the tile as they were (run records Area recovery of the top and Release 1.3):

* Hold cells were most of the top's growth after synthesis (10,014 cells, 801.6 um2 in release 1.2).
  Hold repair now takes the kit's delay cells after setup repair without them, the ECO pads only the
  ends that miss, and the chains are ordered again on the clock tree's leaves. The top keeps 2,139
  hold cells (169.2 um2).
* The layout's extractor read M2 26% heavier than sign-off's extraction of the same DEF, which made
  hold on the spine's scan links look up to 8.2 ps better than sign-off. The routed top is extracted
  one layer deep, where M2 agrees within 1%, and the hold margin falls from 13 to 6 ps. In rel-6 the
  layout is at most 4.56 ps more optimistic than sign-off.
* The die is 385.344 x 233.712 um, the widest on the macro grid within the aspect of 1.65, and the
  12.096 um gained went to the west column. The top's routed cell area fell from 11,828 to 11,218 um2
  and its plan utilization from 57.4% to 54.8%. The layout check now fails a routed level more than
  one point from its target either way, and fails release 1.2's top.
* 54.0% itself needs a smaller netlist: the top routed at 54.0% would hold only 67 um2 more than its
  synthesized cells, and the clock tree, the slew buffers, the scan enable tree and the repairs add
  804 um2 (floorplan notes, Release 1.3's top).

Release 1.2 changed the top's RTL for the row rate and left the tile as it was:

* The queue in front of the feeder's divider holds 36 divisions instead of 8, so the front end reads
  through the longest run of records without crossings that a row of 32 segments and 64 records
  allows while the divider works on the edges before it. Every such order measured takes 32.00
  cycles a row in the top bench: `late_horizontals` (38.29 in release 1.1), records without
  crossings first, interleaved, in runs of 64, at job boundaries and in three random orders, all now
  in the bench's run list (run record Row rate of release 1.2). A rotation register beside the
  record register takes the bank select off the transform's products.
* The ingest holds four jobs in four job slots over the edge store's two banks, each bank a ring of
  256 words, and writes a job only into words that the job two slots back no longer reads
  (interface specification, section Edge store and job slots). Four jobs of four full rows streamed
  back to back (`full_jobs`) take 32.27 cycles a row, against 37.33 in the first build of 1.2, at
  their stream bound of 32.25 (one header beat a job). The case `overflow_jobs`, whose first job
  is read again by overflow passes while the third is written round the ring onto its words, is in
  the bench's run list.
* The top's grid stage keeps every supply shape its layer's spacing from the PLL keep-out, so the
  top needs no keep-out ECO, and `make check-keepout-bad` sees the check fail on the untrimmed grid.
* The hand-off's SDC counts its port budgets from the register that sign-off counts from. Release
  1.1's copy left the registers behind the clock gates out of the mean in the shift mode, which put
  its shift hold 8.0 ps below sign-off's (run record Release 1.2).
* The top's hold margin is 13 ps, the margin that `make correlation-top` derived on the first build
  of 1.2; in rel-5 the layout's extraction is at most 8.23 ps more optimistic than sign-off's.
* The top's own logic grew from 47,347 to 59,323 cells in synthesis, on the same outline (plan
  utilization 57.4% routed). The tile's DEF, netlist, SPEF, LEF and Liberty views equal release
  1.1's by SHA-256 (`make check-tile-1.1`).

Both levels of release 1.6 pass their whole runs in rel-12: `dmod_tile` SIGNOFF PASS with 27 checks
(signoff-49) and `dmod_top` SIGNOFF PASS with 29 (signoff-50), `lock` included at both, with the
locked bench. `make signoff` at `7ebcb85` ends with `sign-off: 20 passed, 1 failed`: `check-layout-top`
reads the top's plan utilization at 56.7%, more than a point over its target of 54%
(`signoff/pending`, `top_utilization`). `correlation-top` passes, the layout reading hold at most
5.70 ps more optimistic than sign-off against the margin of 6 ps. Under the release bars `dmod_tile`
passes with 28 checks (signoff-51) and the top with 30 (signoff-52). Run record:
`runs/release_1_6.rst`. The new port cases fail on release 1.5's RTL (`043bf68`) and pass at `7ebcb85`.

Both levels of release 1.5 pass their whole runs in rel-11: `dmod_tile` SIGNOFF PASS with 27 checks
(signoff-45) and `dmod_top` SIGNOFF PASS with 29 (signoff-46), `lock` included at both, with the
locked bench. `make signoff` at `f8c16be` ends with `sign-off: 20 passed, 1 failed`: `correlation-top`
reads the layout's hold at SS 6.12 ps more optimistic than sign-off's at `g_tile[0].x_q[188]`
(+46.20 against +40.08 ps), beyond the top's hold margin of 6 ps, and derives a margin of 7 ps.
Sign-off's own hold keeps +6.9 ps at FF and +16.7 ps at SS. The margin was not raised, since that
needs a new layout and a new whole run (`signoff/pending`, `correlation_top_hold_margin`). Under the
release bars `dmod_tile` passes with 28 checks (signoff-47) and the top with 30 (signoff-48). Run record:
`runs/release_1_5.rst`. The port cases fail on release 1.4's RTL (`254cf20`) and pass at `f8c16be`.

Both levels of release 1.4 pass their whole runs in rel-9: `dmod_tile` SIGNOFF PASS with 27 checks
(signoff-41) and `dmod_top` SIGNOFF PASS with 29 (signoff-42), `lock` included at both, with the
locked bench. `make signoff` at `ea320b8` ends with `sign-off: 21 passed, 0 failed`, with the flat
timing check against its limits and its bad cases among them. Under the release bars
(`signoff run --release`) `dmod_tile` passes with 28 checks (signoff-43) and the top with 30 (signoff-44). Run record: `runs/release_1_4.rst`. The port cases fail on release 1.3's RTL
(`f73c825`) and pass at `ea320b8`.

Both levels of release 1.3 pass their whole runs in rel-6: `dmod_tile` SIGNOFF PASS with 27 checks
(signoff-34) and `dmod_top` SIGNOFF PASS with 29 (signoff-35), `lock` included at both, with the
locked bench. `make signoff` at `0dc63c6` ended with `sign-off: 18 passed, 2 failed`. Two bad cases
named release 1.2's outline and no longer made bad inputs: the keep-out bad case ran the grid stage
without its trim, whose straps now keep 1.104 um from the keep-out, and the hand-off's bad abstract
moved an obstruction found by release 1.2's coordinates. Commits `1bb6f96` and `ce895c4` draw their own
stripe 0.5 um from the keep-out and move the obstruction whatever the die's width, and both cases
fail as they must on rel-6's build. Their checks and every other input are unchanged, but no whole
`make signoff` has run on that commit, so release 1.3 is not yet signed off by one run. Release bars: `dmod_tile` SIGNOFF PASS with 28
checks (signoff-36) and `dmod_top` SIGNOFF PASS with 30 (signoff-37).

Release 1.2 was signed off by its whole runs in rel-5: `dmod_tile` SIGNOFF PASS
with 27 checks passed (signoff-28) and `dmod_top` SIGNOFF PASS with 29 (signoff-29), `lock` included
at both, with the locked bench. `make signoff` ends with `sign-off: 20 passed, 0 failed`: the
correlation of both levels' extractions, flat timing across the hierarchy and its bad case, the
scan shift through every chain of both levels, the four-state reset check, the stall test and the
stall workload, the layout targets, the keep-out spacing of the grid with its bad case, the tile's
hash check against release 1.1 with its bad case, the mutant answers and the hand-off with its bad
cases. Under the release bars (`signoff run --release`) `dmod_tile` passes with 28 checks
(signoff-30) and the top with 30 (signoff-31). Run record: `runs/release_1_2.rst`.

What stays open (`signoff/pending`):

* `top_utilization`: the top's plan utilization is 56.7% routed in rel-12, more than a point over
  its target of 54%, since the division queue of 60 entries added 1,511 um2 of routed cells. At the
  locked die ceiling of 92,000 um2 it would read about 55.4% (floorplan notes, Release 1.6's top).
* `row_rate_slivers`: a row that starts 68 records cannot be read in 32 cycles at two records a
  cycle. One job of seven such rows (`slivers`) ends within its first row's lead at 32.00 cycles a
  row, and four jobs (`slivers_jobs`) take 33.19 against a read bound of 34.00
  (`make row-rate-misses`).
* `row_rate_job_headers`: jobs streamed back to back bring a header beat each, and the ingest takes
  one more cycle to open each job's slot. Eight jobs of one full row (`one_row_jobs`) take 32.57
  cycles a row against a stream bound of 33.00 and a read bound of 32.00 (design review, R31).
  Their jobs stream in as the feeder reads them, which the specification's rate leaves out.
  `full_jobs` takes 32.00.
* `row_rate_rows_without_edges`: a job whose rows 4 and 5 have no active edge of their own takes
  248 or 252 cycles against 224, depending on the cycle of `run`, since the ticket of row 3 waits
  for the first edge of row 6, 160 records on (`make port-misses`, design review R41).

Beside them, the SRAMs have a typical Liberty view only, derated by 10%, and no layout; the IR drop
rests on the assumed bump map; and in the shift mode an open timer leaves the registers behind the
clock gates untimed, which only sign-off times (integration notes). The three mutants that survive
the sign-off benches are answered by proofs that they change no output (`make mutant-answers`).

Runs are named as in `runs/runs.rst`; the closure of each class of check is recorded in
`runs/closure.rst`, and the open items, each with its figure, are in `signoff/pending`.

| Target | Specification | Measured | Met | Run |
| --- | --- | --- | --- | --- |
| Bit-exact doses against the model | every case, whatever the stall pattern | 12 of 12 bench runs in the simulator and in Verilator; 16 of 16 bench items in sign-off; `cal_stall` in the port cases: a row held by the stall keeps its calibration, 0 of 8,704 beams off | met | `make bench-test` (7ebcb85), signoff-50, `make port-cases` |
| Row rate, at most 32 segments a row | 32 cycles a row | 32.000 on the workload; dense, overlap and the eight rate cases 32.00; in the port cases 224 cycles for 8 rows at every run offset in `row_rate_runs`, `row_rate_after_lead`, `row_rate_long_runs` (runs of 88 and 124 records without crossings), `row_rate_sparse_rows` (six seeds) and `row_rate_mixed_rows` (four seeds); `slivers` 32.00 and `full_jobs` 32.00; `slivers_jobs` 33.19 (read bound 34.00) and `one_row_jobs` 32.57 (stream bound 33.00); `row_rate_rows_without_edges` 248 or 252 cycles against 224 | met for the run list and the port cases; missed by three listed cases | `test=workload`, `test=directed`, signoff-50 (bench 32.0), `make port-cases`, `make row-rate-misses`, `make port-misses` (7ebcb85) |
| Stall to hold | at most 4 cycles | 4 in the stall test; 4 at every one of the 66 clock gates under the sustained workload, with 27 high-water, 51 stream-empty and 20 pause events on the routed top, bit-exact | met | `make stall-test`, `make stall-workload` (rel-12) |
| Control outputs after reset | never unknown; a read met by a core reset ends with pslverr or the register's value | known in both runs; 0 of 341 swept reads wrong | met | `make reset-xcheck` (rel-12), `make port-cases` |
| Scan shift at 200 MHz, full scan | every chain shifts | tile 4 of 4 chains; top 17 of 17 chains (3,546 to 3,548 flops through two tile chains each, and 78 on `pclk`), in the order of the clock tree stage | met | `make scan-shift-tile`, `make scan-shift-top` (rel-12) |
| Setup at SS, 5% OCV, 28 ps uncertainty | WNS >= 0 | tile +40.7 ps; top +49.7 ps (`s_axis_tdata[108]` to `u_ingest/header[0]`); flat with the routed tiles +36.3 ps, checked against 0 | met | signoff-49, signoff-50, `make flat-timing-top` (rel-12) |
| Hold at FF (and SS, TT) | WNS >= 0 | tile +11.6 ps; top +7.1 ps at FF, +13.1 ps at TT, +24.0 ps at SS; flat +2.9 ps at FF, +21.6 ps at SS, checked against 0 | met | signoff-49, signoff-50, `make flat-timing-top` (rel-12) |
| Hand-off views timed at all corners in one session | each corner within 2 ps of its own session and 10 ps of sign-off | equal in both modes at every corner between the session of all corners and each alone; hold within 0.04 ps of sign-off in both modes; setup at FF 4.13 ps above sign-off, whose worst FF setup path lies inside the tile | met | `make handoff` (rel-12) |
| Skew across the top and the tiles | at most 100 ps | 87.2 ps at SS, 59.0 ps at FF (spread of every register's clock arrival, flat), checked against 100 ps; the check fails on four edited reports | met | `make flat-timing-top`, `make flat-limits-bad` (rel-12) |
| Tile cells | about 23,000 | 21,118 synthesized, 24,162 routed | met | signoff-49 |
| Top cells of its own | about 50,000 (ceiling 100,000) | 67,027 synthesized, 75,567 routed | within the ceiling; 34% over the estimate in synthesis | signoff-50 |
| Utilization, tile | 58% | 58.7% routed | met (within a point) | `make check-layout-tile` (rel-12) |
| Utilization, top (plan's definition) | 54% | 56.7% routed (54.9% in release 1.5) | missed by 2.7 points (`top_utilization`) | `make check-layout-top` (rel-12) |
| Die area | tile at most 6,850 um2, top at most 92,000 um2 | 6,747.5 um2 and 90,059.5 um2 | met | signoff-49, signoff-50 |
| Outline | 1.55 to 1.65, 45 x 45 um PLL keep-out at the north-east | 385.344 x 233.712 um (1.65), nothing in the keep-out on any layer, every shape at least its layer's spacing from it (M8 1.104 um against 1.0); tile 61.56 x 109.608 um | met | `make check-layout-top`, `make check-keepout-grid` (rel-12); the final DEF's spacing by `scripts/keepout_spacing.py` run by hand, since `check-layout-top` stops at its utilization miss before it |
| Channels between tiles | at most 12 um | 2.376 to 2.808 um between tiles, 11.8 um spine | met | `make check-layout-top` (rel-12) |
| SLVT share | at most 32% of cells | tile 2.3%, top 8.9% | met | `make check-layout-tile`, `make check-layout-top` (rel-12) |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.28%; top 1.71% on VDD and 1.90% on VSS | met | signoff-49, signoff-50 |
| Power (typical corner, sustained workload) | reported | tile 10.9 mW; top 191.5 mW with its tiles and SRAMs | reported | signoff-49, signoff-50 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, and the unit benches of the tile, the feeder, the stall path, the stall workload and the top's port cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | one Tcl script per layout stage, and the settings of each level |
| `tools/` | everything that names the tools of the flow, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks, the hand-off and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, tile and feeder notes, physical plan, constraints, integration notes, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The `signoff` command installed on the machine is the project's sign-off and is required. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
listed in `tools/README.rst`. The flow also uses OpenROAD and OpenSTA, Verilator, Python 3 and
KLayout as installed on the machine, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Use

    make ci          # the test command: what CI runs (bash .ci/run calls it)
    make             # both levels from synthesis to GDS, with the tile's and the top's LEF and Liberty views
    make signoff     # everything from a clean checkout: both levels, a whole sign-off run of each, the own checks and the hand-off
    make handoff     # the views for chip integration in build/handoff, with a manifest, timed at all corners together and each alone
    make handoff-bad # the hand-off check on bad views, which must fail
    make stall-workload                 # the sustained workload with stalls of all three causes, on the RTL and the routed top
    make tile-test feeder-test stall-test bench-test   # unit benches in the simulator and Verilator
    make model-test  # the reference model's self-test
    make reset-xcheck scan-shift-tile scan-shift-top   # own checks: outputs known after reset, shift through every chain
    make flat-timing-top check-layout-tile check-layout-top   # own checks on the routed levels
    make flat-timing-bad flat-limits-bad   # flat timing without the tiles' extraction, and its check on reports with a figure past its limit, which must fail
    make correlation-tile correlation-top   # the layout's extraction against the last whole sign-off run's
    make signoff-tile signoff-top       # a whole sign-off run of the tile (14 minutes in rel-12) or of the top (59)
    make check-keepout-grid check-keepout-bad   # the top's grid against the keep-out, and a copy with a stripe 0.5 um from it, which must fail
    make mutant-answers                 # proofs that the mutants surviving the sign-off benches change no output
    make check-tile-1.1 check-tile-1.1-bad   # the tile's databases and views against release 1.1's by SHA-256, and the bad case
    make row-rate-misses row-rate-record     # the row-rate cases outside the run list, two of them listed misses, and where their rows' cycles go
    make port-cases  # the top's port cases: CAL writes while a row is held, a read met by a core reset, the row rate behind long runs, behind a job that spent the lead, over sparse, one-rectangle and random legal rows
    make port-misses # the port bench's listed miss (row_rate_rows_without_edges), outside CI
    make handoff-arrivals               # clock arrivals of the port budgets' reference registers in the hand-off and at sign-off
    make area-record feeder-synth       # the top's cells by unit, stage and class of hold path; the feeder's unit table from its own synthesis
    make cases       # generate tests/cases again from the model

`build/` holds every result and may be a link to a cache folder. Each layout stage is redone when
the content of its inputs changes.
