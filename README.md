# Gargzdai-DMOD

Gargzdai-DMOD is the die-shift edge-placement dose modulator of the raster engine ASIC of a
multi-beam laser direct imager for fan-out panels. It turns each die's edge list into 8-bit doses
for one 256-beam write head, shifted and rotated by the die's measured drift. A feeder at the top
transforms the edges and broadcasts one row segment per cycle to eight hardened 32-beam tiles,
which accumulate exact area, map coverage to a calibrated dose and run two iterations of
proximity correction. The top packs eight doses a cycle into the dose buffer and streams them to
the serializer. The block is built on ASAP7 for 1.0625 GHz (941 ps) at the SS corner.

![The routed top level, labelled](doc/top_layout.png)

The routed top of release 1.1 (373.248 x 233.712 um, drawn from the GDS of the keep-out ECO in run
rel-2): the edge-list SRAMs and the feeder in the west column, the eight tiles (their cells in light
blue) in two rows about the spine, the dose buffer's SRAMs under the PLL keep-out at the north-east,
and the beam port below them. SRAMs are amber, the top's own cells grey and its M3 to M7 wiring
faint. The picture is made by `scripts/layout_view.py` from the top's GDS (`make picture-top`).

## Releases

| Release | Commit | Runs | Result |
| --- | --- | --- | --- |
| 1.1 | `012b81f` | rel-2: `make signoff` on a clean checkout, with signoff-17 (tile) and signoff-18 (top after the keep-out ECO); release bars signoff-19 and signoff-20 | both levels SIGNOFF PASS (tile 27 checks, top 30 with `frozen`), 17 of 17 own checks; release bars: tile 28 checks, top 31 checks |
| 1.0 | `dea07b0` | rel-1: `make signoff` on a clean checkout, with signoff-11 (tile) and signoff-12 (top); release bars signoff-13 and signoff-14 | both levels SIGNOFF PASS, 13 of 13 own checks |

The repository holds no release tag; each release is named by its commit.

Release 1.1 started from release 1.0's routed databases, rebuilt unchanged (their DEFs, netlists
and SPEFs equalled rel-1's by SHA-256), and added two things for chip integration:

* A metal-only ECO at the PLL keep-out. Seven M8 VDD straps ended 0.896 um from the keep-out, where
  the M8 rule asks 1.0 um from a wide shape. The ECO stage trimmed them and narrowed their M7-M8
  vias, so that every shape on every layer kept its spacing from the keep-out, and added, moved or
  removed no cell. The ECO's top had its own sign-off configuration, with a frozen table against
  release 1.0's database (run record Keep-out ECO of the top).
* Hand-off timing read as sign-off reads it. The hand-off now gives one SPEF of the whole design
  for each corner. A session of the hand-off views at all three corners gives each corner's setup
  and hold exactly as that corner's own session does, and within 8.0 ps of sign-off's figures
  (integration notes, Hand-off views; run record Release 1.1).

Both levels of release 1.1 are signed off by their whole runs in rel-2: `dmod_tile` SIGNOFF PASS
with 27 checks passed (signoff-17) and the top as handed off, after the ECO, SIGNOFF PASS with 30
(signoff-18, `lock` and `frozen` included). Every own check of `make signoff` passes in rel-2
(`sign-off: 19 passed, 0 failed`, the two whole runs included): the correlation of the two
extractions at both levels, flat timing across the hierarchy, the scan shift through every chain of
both levels, the four-state reset check, the stall test and the stall workload, the layout targets
and the keep-out spacing, the hash check of release 1.0's databases, the mutant answers and the
hand-off, each with its bad case where it has one. Under the release bars (`signoff run --release`)
`dmod_tile` passes with 28 checks (signoff-19) and the top with 31 (signoff-20). Release 1.0's
commit is left as it was.

After release 1.1 the grid stage keeps the keep-out spacing itself. Right after pdngen it trims
the same straps and narrows the same vias, so placement and routing see the final grid, the top's
results are those of `build/dmod_top/final`, and `signoff/dmod_top.toml` signs the top off. The ECO
stage, its sign-off configuration and the hash check of release 1.0 are gone, and each release is
rebuilt at its own commit. This flow has been run through the top's grid stage only (run record
Keep-out spacing at the grid stage), so the figures below are still those of release 1.1.

What stays open (`signoff/pending`), outside the sign-off command's checks:

* `row_rate_record_runs`: a row of at most 32 segments whose records without crossings come after
  its edges in the list, or that starts more than 64 records, takes more than 32 cycles, because the
  front end takes two records a cycle and the divider's queue holds 8 edges. The review's cases take
  38.29 and 33.33 cycles a row (`make row-rate-misses`, which fails on both); every case of the
  bench's run list takes 32.00.

Beside it, the SRAMs have a typical Liberty view only, derated by 10%, and no layout, and the IR
drop rests on the assumed bump map (integration notes). The three mutants that survive the sign-off
benches are answered by proofs that they change no output (`make mutant-answers`, run record
Answers to the surviving mutants).

Runs are named as in `runs/runs.rst`; the closure of each class of check is recorded in
`runs/closure.rst`, and the open items, each with its figure, are in `signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Bit-exact doses against the model | every case | 11 of 11 bench runs pass in the simulator and Verilator; 15 of 15 bench items in sign-off | `make bench-test`, signoff-18 |
| Row rate, at most 32 segments a row | 32 cycles a row | 32.000 on the workload, whose 13 rows of 32 segments that all start in the row take 32 cycles each; dense and overlap 32.00; two listed misses, 38.29 and 33.33 (open item `row_rate_record_runs`) | `test=workload`, `make row-rate-misses` |
| Stall to hold | at most 4 cycles | 4 in the stall test; 4 at every one of the 66 clock gates under the sustained workload, with 28 high-water, 53 stream-empty and 21 pause events on the routed top, bit-exact | `make stall-test`, `make stall-workload` (rel-2) |
| Control outputs after reset | never unknown | known in both runs | `make reset-xcheck` (rel-2) |
| Scan shift at 200 MHz, full scan | every chain shifts | tile 4 of 4 chains; top 17 of 17 chains (3,208 to 3,210 flops through two tile chains each, and 78 on `pclk`) | `make scan-shift-tile`, `make scan-shift-top` (rel-2) |
| Setup at SS, 5% OCV, 28 ps uncertainty | WNS >= 0 | tile +40.7 ps; top +36.9 ps; flat with the routed tiles +31.3 ps | signoff-17, signoff-18, rel-2 flat timing |
| Hold at FF (and SS, TT) | WNS >= 0 | tile +11.6 ps; top +12.5 ps at FF, +23.0 ps at SS; flat +12.0 ps at FF, +29.6 ps at SS | signoff-17, signoff-18, rel-2 flat timing |
| Hand-off views timed at all corners in one session | each corner within 2 ps of its own session and 10 ps of sign-off | equal in both modes at every corner; at most 8.0 ps from sign-off (shift hold at SS) | `make handoff` (rel-2) |
| Skew across the top and the tiles | at most 100 ps | 65.7 ps at SS, 45.4 ps at FF (spread of every register's clock arrival, flat) | rel-2 flat timing |
| Tile cells | about 23,000 | 21,118 synthesized, 24,162 routed | route-8 |
| Top cells of its own | about 50,000 (ceiling 100,000) | 47,347 synthesized, 59,065 routed | route-10 |
| Utilization, tile | 58% | 58.7% routed | route-8, `make check-layout-tile` (rel-2) |
| Utilization, top (plan's definition) | 54% | 54.5% routed | route-10, `make check-layout-top` (rel-2) |
| Die area | tile at most 6,850 um2, top at most 92,000 um2 | 6,747.5 um2 and 87,232.5 um2 | signoff-17, signoff-18 |
| Outline | 1.55 to 1.65, 45 x 45 um PLL keep-out at the north-east | 373.248 x 233.712 um (1.60), nothing in the keep-out on any layer, every shape at least its layer's spacing from it (M8 1.000 um against 1.0), no shape of the LEF in it; tile 61.56 x 109.608 um | `make check-layout-top`, `make handoff` (rel-2) |
| Channels between tiles | at most 12 um | 2.376 to 2.808 um between tiles, 11.8 um spine | `make check-layout-top` (rel-2) |
| SLVT share | at most 32% of cells | tile 2.3%, top 5.5% | route-8, route-10 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.28%; top 1.53% on VDD and 1.70% on VSS | signoff-17, signoff-18 |
| Power (typical corner, sustained workload) | reported | tile 10.9 mW; top 182.0 mW with its tiles and SRAMs | signoff-17, signoff-18 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, and the unit benches of the tile, the feeder, the stall path and the stall workload |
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
    make correlation-tile correlation-top   # the layout's extraction against the last whole sign-off run's
    make signoff-tile signoff-top       # a whole sign-off run of the tile (about 30 minutes) or of the top (about 90)
    make check-keepout-grid check-keepout-bad   # the top's grid against the keep-out, and the grid without its trim, which must fail
    make mutant-answers                 # proofs that the mutants surviving the sign-off benches change no output
    make cases       # generate tests/cases again from the model

`build/` holds every result and may be a link to a cache folder. Each layout stage is redone when
the content of its inputs changes.
