# Gargzdai-DMOD

Gargzdai-DMOD is the die-shift edge-placement dose modulator of the raster engine ASIC of a
multi-beam laser direct imager for fan-out panels. It turns each die's edge list into 8-bit doses
for one 256-beam write head, shifted and rotated by the die's measured drift. A feeder at the top
transforms the edges and broadcasts one row segment per cycle to eight hardened 32-beam tiles,
which accumulate exact area, map coverage to a calibrated dose and run two iterations of
proximity correction. The top packs eight doses a cycle into the dose buffer and streams them to
the serializer. The block is built on ASAP7 for 1.0625 GHz (941 ps) at the SS corner.

![The routed top level](doc/top_layout.png)

The routed top (run route-7): the edge-list SRAMs and the feeder in the west column, the eight
tiles in two rows about the spine, which carries the segment bus and the taps on M6 (cyan), the
PLL keep-out at the north-east, and the beam port and dose buffer in the east column. The top's
cells are grey, its M3 to M7 wiring in colour, and the tiles and SRAMs are framed. The picture is
made by `scripts/layout_view.py` from the top's GDS (`make picture-top`).

## Status

The RTL is frozen (specification, section RTL freeze). Both levels are routed to GDS and have
had a whole run of the sign-off command. The block is **not signed off**:

* The tile passes (SIGNOFF PASS, 26 checks passed, run signoff-4).
* The top (route-7, run signoff-8) passes every check but `slack`, which misses hold by 2.0 ps at
  SS on one input path (`s_axis_tdata[103]` to `u_ingest/header[103]`). The run ended SIGNOFF FAIL with 28 checks
  passed and `slack` failed; the miss now stands in `signoff/pending`. The next step is a hold ECO on
  the routed top.

Runs are named as in `runs/runs.rst`, and open items, each with its figure, are in
`signoff/pending`. The own checks that the command does not make (scan shift through every chain,
the four-state reset check, flat timing across the hierarchy, the layout targets, the stall test)
pass on the routed levels; `make signoff` runs them all.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Bit-exact doses against the model | every case | 11 of 11 bench runs pass | bench, all runs |
| Row rate, at most 32 segments a row | 32 cycles a row | 32.000 on the workload; 56.9 when 32 segments a row all start in that row | `test=workload`, case `dense` |
| Stall to hold | at most 4 cycles | 4 | stall test |
| Control outputs after reset | never unknown | known in both runs | `make reset-xcheck` |
| Scan shift at 200 MHz, full scan | every chain shifts | tile: 4 of 4 chains (1,200 and 3 x 1,201 flops); top: 17 of 17 chains (3,097 to 3,099 flops, and 78 on `pclk`) | `make scan-shift-tile`, `make scan-shift-top` |
| Setup at SS, 5% OCV, 28 ps uncertainty | WNS >= 0 | tile +52.3 ps (sign-off); top +64.3 ps (sign-off); flat with the routed tiles +48.3 ps | signoff-4, signoff-8, route-7 |
| Hold at FF | WNS >= 0 | tile +9.0 ps (sign-off); top -0.02 ps at FF and -2.0 ps at SS (sign-off, one input path); flat +4.2 ps at FF, +1.8 ps at SS | signoff-4, signoff-8, route-7 |
| Skew across the top and the tiles | at most 100 ps | 64.8 ps at SS, 42.8 ps at FF (spread of every register's clock arrival, flat) | route-7 |
| Tile cells | about 23,000 | 21,118 synthesized, 24,155 routed | syn-1, route-2 |
| Top cells of its own | about 14,000 (size check 42,000) | 36,061 synthesized, 47,593 routed | route-7 |
| Utilization, tile | 58% | 54.2% routed | route-2 |
| Utilization, top (plan's definition) | 54% | 48.1% routed; no outline of the plan's stack gives 54% at 1.6:1 (physical plan) | route-7 |
| SLVT share | at most 32% of cells | tile 2.5%, top 5.3% (3.1% with its tiles) | route-2, route-7 |
| Outline | about 1.6:1, 45 x 45 um PLL keep-out at the north-east | 389.232 x 243.648 um (1.60:1), nothing in the keep-out on any layer | `make check-layout-top` |
| Channels between tiles | at most 12 um | 5.8 to 6.3 um between tiles, 11.9 um spine | `make check-layout-top` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.30%; top 2.42% on VDD and 1.60% on VSS, read from the run's voltage map | signoff-4, signoff-8 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, and the unit benches of the tile, the feeder and the stall path |
| `constraints/` | SDC for each level and mode |
| `flow/` | one Tcl script per layout stage, and the settings of each level |
| `tools/` | everything that names the tools of the flow, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, tile and feeder notes, physical plan, constraints, integration notes, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The `signoff` command installed on the machine is the project's sign-off and is required. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
listed in `tools/README.rst`. The flow also uses OpenROAD, Verilator, Python 3 and KLayout as
installed on the machine, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Use

    make ci          # the test command: what CI runs (bash .ci/run calls it)
    make             # both levels from synthesis to GDS, with the tile's and the top's LEF and Liberty views
    make signoff     # everything from a clean checkout, a whole sign-off run of each level and the own checks
    make tile-test feeder-test stall-test bench-test   # unit benches in the simulator and Verilator
    make model-test  # the reference model's self-test
    make reset-xcheck scan-shift-tile scan-shift-top   # own checks: outputs known after reset, shift through every chain
    make flat-timing-top check-layout-tile check-layout-top   # own checks on the routed levels
    make signoff-tile signoff-top       # a whole sign-off run of one level (the tile about 30 minutes, the top about 70)
    make cases       # generate tests/cases again from the model

`build/` holds every result and may be a link to a cache folder. Each layout stage is redone when
the content of its inputs changes.
