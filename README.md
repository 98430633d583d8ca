# Gargzdai-DMOD

Gargzdai-DMOD is the die-shift edge-placement dose modulator of the raster engine ASIC of a
multi-beam laser direct imager for fan-out panels. It turns each die's edge list into 8-bit doses
for one 256-beam write head, shifted and rotated by the die's measured drift. A feeder at the top
transforms the edges and broadcasts one row segment per cycle to eight hardened 32-beam tiles,
which accumulate exact area, map coverage to a calibrated dose and run two iterations of
proximity correction. The top packs eight doses a cycle into the dose buffer and streams them to
the serializer. The block is built on ASAP7 for 1.0625 GHz (941 ps) at the SS corner.

![The routed top level, labelled](doc/top_layout.png)

The routed top of release 1.0 (run route-10, 373.248 x 233.712 um): the edge-list SRAMs and the
feeder in the west column, the eight tiles (their cells in light blue) in two rows about the spine, the dose
buffer's SRAMs under the PLL keep-out at the north-east, and the beam port below them. SRAMs are
amber, the top's own cells grey and its M3 to M7 wiring faint. The picture is made by
`scripts/layout_view.py` from the top's GDS (`make picture-top`).

## Release 1.0

Release 1.0 is commit `dea07b0`, tagged `v1.0`. Its figures come from one run of `make signoff`
on a clean checkout of that commit (run rel-1): both levels built from synthesis to GDS, a whole
sign-off run of each (signoff-11 for the tile, signoff-12 for the top) and every own check.

Both levels are signed off by their whole runs: `dmod_tile` SIGNOFF PASS with 26 checks passed
(signoff-11) and `dmod_top` SIGNOFF PASS with 28 checks passed (signoff-12). Every own check of
`make signoff` passes in rel-1: the correlation of the two extractions at both levels, flat timing
across the hierarchy, the scan shift through every chain of both levels, the four-state reset
check, the stall test and the stall workload on the RTL and the routed top, the layout targets of
both levels and the hand-off. Under the release bars (`signoff run --release`, which runs every
check and lets no item stay open) both levels pass as well: `dmod_tile` with 27 checks (signoff-13)
and `dmod_top` with 29 (signoff-14).

Closed since the first full pass (run record Closure on the new outline): the feeder runs at the
full row rate, both levels sit on outlines derived at 58% and 54% and within their area goals, the
top's hold miss of 2.0 ps is closed at its cause (port budgets measured after each stage's
parasitics, a hold margin from the correlation of the two extractions, an ECO stage), and the
dose buffer's IR drop no longer binds.

Open items, none of them a check of the sign-off command (`signoff/pending`; the second was found
by the review and listed after the release commit):

* `row_rate_record_runs`: a row of at most 32 segments whose records without crossings come after
  its edges in the list, or that starts more than 64 records, takes more than 32 cycles. The
  review's cases take 38.29 and 33.33 cycles a row (`make row-rate-misses`, which fails on both);
  every case of the bench's run list takes 32.00.
* `keepout_m8_spacing`: the M8 VDD straps beside the PLL keep-out end 0.896 um short of it, which
  the router marks against the keep-out's obstruction and the GDS-based DRC cannot see.
Beside them, the SRAMs have a typical Liberty view only, derated by 10%, and no layout, and the IR
drop rests on the assumed bump map (integration notes).

Runs are named as in `runs/runs.rst`; the closure of each class of check is recorded in
`runs/closure.rst`, and the open items, each with its figure, are in `signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Bit-exact doses against the model | every case | 11 of 11 bench runs pass in the simulator and Verilator; 15 of 15 bench items in sign-off | `make bench-test`, signoff-12 |
| Row rate, at most 32 segments a row | 32 cycles a row | 32.000 on the workload, whose 13 rows of 32 segments that all start in the row take 32 cycles each; dense and overlap 32.00; two listed misses, 38.29 and 33.33 (open item `row_rate_record_runs`) | `test=workload`, `make row-rate-misses` |
| Stall to hold | at most 4 cycles | 4 in the stall test; 4 at every one of the 66 clock gates under the sustained workload, with 28 high-water, 53 stream-empty and 21 pause events on the routed top, bit-exact | `make stall-test`, `make stall-workload` (rel-1) |
| Control outputs after reset | never unknown | known in both runs | `make reset-xcheck` (rel-1) |
| Scan shift at 200 MHz, full scan | every chain shifts | tile 4 of 4 chains; top 17 of 17 chains (3,208 to 3,210 flops through two tile chains each, and 78 on `pclk`) | `make scan-shift-tile`, `make scan-shift-top` (rel-1) |
| Setup at SS, 5% OCV, 28 ps uncertainty | WNS >= 0 | tile +40.7 ps; top +36.9 ps; flat with the routed tiles +31.3 ps | signoff-11, signoff-12, rel-1 flat timing |
| Hold at FF (and SS, TT) | WNS >= 0 | tile +11.6 ps; top +12.5 ps at FF, +23.0 ps at SS; flat +12.0 ps at FF, +29.6 ps at SS | signoff-11, signoff-12, rel-1 flat timing |
| Skew across the top and the tiles | at most 100 ps | 65.7 ps at SS, 45.4 ps at FF (spread of every register's clock arrival, flat) | rel-1 flat timing |
| Tile cells | about 23,000 | 21,118 synthesized, 24,162 routed | route-8 |
| Top cells of its own | about 50,000 (ceiling 100,000) | 47,347 synthesized, 59,065 routed | route-10 |
| Utilization, tile | 58% | 58.7% routed | route-8, `make check-layout-tile` |
| Utilization, top (plan's definition) | 54% | 54.5% routed | route-10, `make check-layout-top` |
| Die area | tile at most 6,850 um2, top at most 92,000 um2 | 6,747.5 um2 and 87,232.5 um2 | signoff-11, signoff-12 |
| Outline | 1.55 to 1.65, 45 x 45 um PLL keep-out at the north-east | 373.248 x 233.712 um (1.60), nothing in the keep-out on any layer; tile 61.56 x 109.608 um | `make check-layout-top` (rel-1) |
| Channels between tiles | at most 12 um | 2.376 to 2.808 um between tiles, 11.8 um spine | `make check-layout-top` (rel-1) |
| SLVT share | at most 32% of cells | tile 2.3%, top 5.5% | route-8, route-10 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.28%; top 1.53% on VDD and 1.70% on VSS | signoff-11, signoff-12 |
| Power (typical corner, sustained workload) | reported | tile 10.9 mW; top 182.0 mW with its tiles and SRAMs | signoff-11, signoff-12 |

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
    make handoff     # the views for chip integration in build/handoff, with a manifest, read together once
    make stall-workload                 # the sustained workload with stalls of all three causes, on the RTL and the routed top
    make tile-test feeder-test stall-test bench-test   # unit benches in the simulator and Verilator
    make model-test  # the reference model's self-test
    make reset-xcheck scan-shift-tile scan-shift-top   # own checks: outputs known after reset, shift through every chain
    make flat-timing-top check-layout-tile check-layout-top   # own checks on the routed levels
    make correlation-tile correlation-top   # the layout's extraction against the last whole sign-off run's
    make signoff-tile signoff-top       # a whole sign-off run of one level (the tile about 30 minutes, the top about 90)
    make cases       # generate tests/cases again from the model

`build/` holds every result and may be a link to a cache folder. Each layout stage is redone when
the content of its inputs changes.
