# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VERILATOR := verilator

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit
SIM_RUN = $(SIM) sim
VERILATOR_RUN = $(VERILATOR)

# The stamps of the stages hold these, so a new tool version reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) -version)

# SYNTHESIS
# Reads DESIGN_NAME, SYNTH_FILES, SDC_FILE, LIB_FILES, ADDITIONAL_LIBS, TECH_LEF, SC_LEF,
# DONT_USE_CELLS and NUM_CORES, and writes RESULTS_DIR/synth/netlist.v.
export SDC_READ_DIR := /opt/signoff

define synthesize
	@mkdir -p $(RESULTS_DIR)/synth
	@echo "synthesis of $(DESIGN_NAME)"
	@$(SYNTH_RUN) > $(RESULTS_DIR)/synth/synth.log 2>&1 || { tail -n 30 $(RESULTS_DIR)/synth/synth.log; exit 1; }
	@grep -h '^Note: \[FLOW-040\]' $(RESULTS_DIR)/synth/synth.log
endef

# FEEDER ALONE
# The feeder synthesized by itself with every module kept, for the unit table of the feeder notes.
FEEDER_SYNTH_DIR = $(BUILD)/feeder_synth

.PHONY: feeder-synth
feeder-synth:
	@mkdir -p $(FEEDER_SYNTH_DIR)
	@RESULTS_DIR=$(FEEDER_SYNTH_DIR) LIB_FILES="$(LIB_FILES_slow)" TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES) SYNTH_FILES="$(dmod_top_RTL)" \
	  $(SYNTH) tools/feeder_synth.tcl > $(FEEDER_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(FEEDER_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^Note: \[FLOW-040\]' $(FEEDER_SYNTH_DIR)/synth.log
	python3 scripts/unit_table.py --cells $(FEEDER_SYNTH_DIR)/cells.rpt --top dmod_feeder --out $(FEEDER_SYNTH_DIR)/units.rpt

# LAYOUT
# $(call layout_stage,STAGE[,CORNER]): runs flow/STAGE.tcl in the router's session, with the
# libraries of one corner where it is given.
define layout_stage
	@mkdir -p $(RESULTS_DIR)/$(1)
	@echo "$(1) of $(DESIGN_NAME)$(if $(2), at the $(2) corner)"
	@$(if $(2),CORNER=$(2) LIB_FILES="$(LIB_FILES_$(2))") $(PNR_RUN) flow/$(1).tcl \
	  > $(RESULTS_DIR)/$(1)/$(1)$(if $(2),_$(2)).log 2>&1 \
	  || { tail -n 30 $(RESULTS_DIR)/$(1)/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

# TILE CLOCK TREE
# The tree builder spends skew on setup unless it is bounded. Registers at the tile's ports must stay
# near the mean arrival at sign-off, so the tile's tree is held to 40 ps.
$(BUILD)/dmod_tile/%: export CTS_ARGS := -max_skew 40

# TOP CLOCK TREE
# The builder counts the tiles' insertion delay from their views. At a bound of 40 ps it kept 48 ps
# back for routing (CTS-0911), had nothing left to balance with, and clocked the spine taps behind
# their gates up to 90 ps after the rest. At 60 ps the taps come within the top's own spread.
$(BUILD)/dmod_top/%: export CTS_ARGS := -max_skew 60

# TOP GLOBAL ROUTE
# The repair after the global route buffers nets into and over the hardened tiles against switching
# neighbours, which no limit asks for. At the top that took 6,608 buffers and overflowed the spine, so
# the hook turns it off there before the repair.
TOP_GLOBAL_ROUTE_HOOK := tools/global_route_top.tcl
$(BUILD)/dmod_top/global_route/%: export PRE_GLOBAL_ROUTE_TCL := $(TOP_GLOBAL_ROUTE_HOOK)
$(BUILD)/dmod_top/eco/%: export PRE_GLOBAL_ROUTE_TCL := $(TOP_GLOBAL_ROUTE_HOOK)

# EQUIVALENCE
# $(call equivalence,LEVEL,CLOCKS): proves build/LEVEL/place/placed.v against the RTL with
# scan_en held low, and writes EQUIV_DIR/pass. The checker refuses inputs in its working folder and
# paths through a link, so it runs in the real folder with the inputs one folder below. The scan
# outputs are tied low in the RTL and come off both sides; the tap cells hold no logic and come off
# the netlist.
define equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence of $(1)"
	@$(SYNTH) ref --top $(1) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(SYNTH_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@tclsh tools/netlist_trim.tcl -port scan_out -cell 'TAPCELL_*' \
	  $(BUILD)/$(1)/place/placed.v $(EQUIV_DIR)/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(call comma_list,$(abspath $(LIB_FILES) $(ADDITIONAL_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call comma_list,$(2))]"; \
	   $(if $(word 2,$(2)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run.log
	@touch $(EQUIV_DIR)/pass
endef

EQUIV_WALL_S := 3600
empty :=
space := $(empty) $(empty)
comma := ,
comma_list = $(subst $(space),$(comma) ,$(strip $(1)))

# UNIT BENCHES
# The benches and file lists lie in tests/ and tb/; these rules run them in the simulator and in
# Verilator.

# TILE BENCH
# Eight tiles on every case, in mode 0 (row ends 32 cycles apart) and mode 1 (random bubbles and
# a random stall), in the simulator and in Verilator. Each run prints one summary line.
TILE_CASES := basic strip_edges calib origin overflow jobs workload random framing late die_entry
TILE_SEED ?= 1
TILE_DIR = $(BUILD)/tests/tile

.PHONY: tile-test tile-test-sim tile-test-verilator

tile-test: tile-test-sim tile-test-verilator

tile-test-sim:
	@mkdir -p $(TILE_DIR)
	@pass=0; fail=0; \
	for c in $(TILE_CASES); do for m in 0 1; do \
	  log=$(TILE_DIR)/sim_$${c}_$$m.log; \
	  if $(SIM_RUN) -f tests/tile/dmod_tile_tb.f --top dmod_tile_tb --seed $(TILE_SEED) \
	      +case=tests/cases/$$c +mode=$$m +seed=$(TILE_SEED) > $$log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h '^dmod_tile_tb case' $$log || echo "$$c mode $$m: no summary, see $$log"; \
	done; done; \
	echo "tile bench, simulator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

tile-test-verilator:
	@mkdir -p $(TILE_DIR)
	@$(VERILATOR_RUN) --binary --timing -Wno-fatal -j 4 -f tests/tile/dmod_tile_tb.f \
	  --top-module dmod_tile_tb -Mdir $(TILE_DIR)/verilator > $(TILE_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/verilator_build.log; exit 1; }
	@pass=0; fail=0; \
	for c in $(TILE_CASES); do for m in 0 1; do \
	  log=$(TILE_DIR)/verilator_$${c}_$$m.log; \
	  if $(TILE_DIR)/verilator/Vdmod_tile_tb +case=tests/cases/$$c +mode=$$m +seed=$(TILE_SEED) > $$log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h '^dmod_tile_tb case' $$log || echo "$$c mode $$m: no summary, see $$log"; \
	done; done; \
	echo "tile bench, Verilator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# STALL TEST
# Random stalls on the workload case (latency from each condition change to the hold of every
# tile, bound 4) and a stall on every write slot (R2), both bit-exact against expect.hex.
STALL_CASE ?= workload
STALL_SEED ?= 1
STALL_DIR = $(BUILD)/tests/stall

.PHONY: stall-test stall-test-verilator

stall-test:
	@mkdir -p $(STALL_DIR)
	@pass=0; fail=0; \
	for m in random slot; do \
	  log=$(STALL_DIR)/sim_$$m.log; \
	  if $(SIM_RUN) -f tests/stall/dmod_stall_tb.f --top dmod_stall_tb --seed $(STALL_SEED) \
	      +case=tests/cases/$(STALL_CASE) +mode=$$m > $$log 2>&1 \
	     && grep -q '^STALL TEST PASS' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "stall test $$m: $$(grep -h '^FIGURE stall_to_hold_cycles\|^pipeline holds\|^STALL TEST\|^beam words\|^STATUS' $$log | tr '\n' ' ')"; \
	done; \
	echo "stall test, simulator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

stall-test-verilator:
	@mkdir -p $(STALL_DIR)
	@$(VERILATOR_RUN) --binary --timing --assert -Wno-fatal -j 4 -f tests/stall/dmod_stall_tb.f \
	  --top-module dmod_stall_tb -Mdir $(STALL_DIR)/verilator > $(STALL_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(STALL_DIR)/verilator_build.log; exit 1; }
	@pass=0; fail=0; \
	for m in random slot; do \
	  log=$(STALL_DIR)/verilator_$$m.log; \
	  if $(STALL_DIR)/verilator/Vdmod_stall_tb +case=tests/cases/$(STALL_CASE) +mode=$$m > $$log 2>&1 \
	     && grep -q '^STALL TEST PASS' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "stall test $$m: $$(grep -h '^FIGURE stall_to_hold_cycles\|^STALL TEST' $$log | tr '\n' ' ')"; \
	done; \
	echo "stall test, Verilator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# PORT CASES
# Cases of dmod_top checked at its ports, each run printing one PORT CASE verdict: CAL writes while
# the full buffer or CTRL.pause holds a job's last row, and the same writes with nothing held; a CTRL
# read met by a core reset swept across its last pclk cycles; the row rate behind a run of 64 records
# without crossings, as one job, as two, and streamed with run set; the row rate of a job behind one
# that spent the feeder's lead. The last three cases load their job four times, with the run write
# taken on each core cycle modulo 4 after the reset: sparse rows then full rows shuffled by a seed,
# rows behind runs of 88 and 124 records without crossings, and random legal rows from a seed.
PORT_RUNS := cal_stall/buffer cal_stall/pause cal_stall/none apb_reset_read/sweep row_rate_runs/loaded \
  row_rate_runs/two_jobs row_rate_runs/streamed row_rate_after_lead/wide_rows row_rate_after_lead/pass \
  row_rate_after_lead/slivers row_rate_after_lead/kept row_rate_sparse_rows/shuffled \
  row_rate_sparse_rows/seed_9e3a95b9 row_rate_sparse_rows/seed_f01dbf29 row_rate_sparse_rows/seed_c381e88f \
  row_rate_sparse_rows/seed_4e6f5a94 row_rate_sparse_rows/seed_75491bc3 row_rate_long_runs/sparse_row \
  row_rate_long_runs/one_rectangle row_rate_long_runs/alternating row_rate_mixed_rows/seed_f5bb9188 \
  row_rate_mixed_rows/seed_4227de21 row_rate_mixed_rows/seed_06839eb9 row_rate_mixed_rows/seed_442e3d43
PORT_DIR = $(BUILD)/tests/ports

.PHONY: port-cases port-cases-sim port-cases-verilator

port-cases: port-cases-sim port-cases-verilator

port-cases-sim:
	@mkdir -p $(PORT_DIR)
	@pass=0; fail=0; \
	for r in $(PORT_RUNS); do \
	  c=$${r%/*}; v=$${r#*/}; log=$(PORT_DIR)/sim_$${c}_$$v.log; \
	  if $(SIM_RUN) --threads 4 -f tests/ports/dmod_ports_tb.f --top dmod_ports_tb +case=$$c +variant=$$v > $$log 2>&1 \
	     && grep -q "^PORT CASE $$c $$v PASS" $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h '^PORT CASE' $$log || echo "PORT CASE $$c $$v FAIL: no verdict, see $$log"; \
	done; \
	echo "port cases, simulator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

port-cases-verilator:
	@mkdir -p $(PORT_DIR)
	@$(VERILATOR_RUN) --binary --timing --assert -Wno-fatal -j 4 -f tests/ports/dmod_ports_tb.f \
	  --top-module dmod_ports_tb -Mdir $(PORT_DIR)/verilator > $(PORT_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(PORT_DIR)/verilator_build.log; exit 1; }
	@pass=0; fail=0; \
	for r in $(PORT_RUNS); do \
	  c=$${r%/*}; v=$${r#*/}; log=$(PORT_DIR)/verilator_$${c}_$$v.log; \
	  if $(PORT_DIR)/verilator/Vdmod_ports_tb +case=$$c +variant=$$v > $$log 2>&1 \
	     && grep -q "^PORT CASE $$c $$v PASS" $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h '^PORT CASE' $$log || echo "PORT CASE $$c $$v FAIL: no verdict, see $$log"; \
	done; \
	echo "port cases, Verilator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# PORT MISSES
# Rate misses of the port bench, listed open, so neither CI nor make signoff runs them: one job whose
# rows 3 to 5 share the vertical edges of 16 tall rectangles, so that row 4 has no active edge of its
# own.
PORT_MISS_RUNS := row_rate_rows_without_edges/tall

.PHONY: port-misses port-misses-sim port-misses-verilator

port-misses: port-misses-sim port-misses-verilator

port-misses-sim:
	@mkdir -p $(PORT_DIR)
	@pass=0; fail=0; \
	for r in $(PORT_MISS_RUNS); do \
	  c=$${r%/*}; v=$${r#*/}; log=$(PORT_DIR)/miss_sim_$${c}_$$v.log; \
	  if $(SIM_RUN) --threads 4 -f tests/ports/dmod_ports_tb.f --top dmod_ports_tb +case=$$c +variant=$$v > $$log 2>&1 \
	     && grep -q "^PORT CASE $$c $$v PASS" $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h '^PORT CASE' $$log || echo "PORT CASE $$c $$v FAIL: no verdict, see $$log"; \
	done; \
	echo "port misses, simulator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

port-misses-verilator:
	@mkdir -p $(PORT_DIR)
	@$(VERILATOR_RUN) --binary --timing --assert -Wno-fatal -j 4 -f tests/ports/dmod_ports_tb.f \
	  --top-module dmod_ports_tb -Mdir $(PORT_DIR)/verilator > $(PORT_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(PORT_DIR)/verilator_build.log; exit 1; }
	@pass=0; fail=0; \
	for r in $(PORT_MISS_RUNS); do \
	  c=$${r%/*}; v=$${r#*/}; log=$(PORT_DIR)/miss_verilator_$${c}_$$v.log; \
	  if $(PORT_DIR)/verilator/Vdmod_ports_tb +case=$$c +variant=$$v > $$log 2>&1 \
	     && grep -q "^PORT CASE $$c $$v PASS" $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h '^PORT CASE' $$log || echo "PORT CASE $$c $$v FAIL: no verdict, see $$log"; \
	done; \
	echo "port misses, Verilator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# TOP BENCH
# Every run that the design description lists for dmod_top, in the simulator and in Verilator.
# Each run prints its verdict line and its figures.
BENCH_SEED ?= 1
BENCH_DIR = $(BUILD)/tests/top
BENCH_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("designs/dmod_top.json"))["bench"]["plusargs"]))'

.PHONY: bench-test bench-test-sim bench-test-verilator

bench-test: bench-test-sim bench-test-verilator

bench-test-sim:
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_PLUSARGS) | { pass=0; fail=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/sim_$$run.log; \
	  $(SIM_RUN) -f tb/dmod_tb.f --top dmod_tb --seed $(BENCH_SEED) $$args +period_ns=0.941 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "$$args: $$(grep -h '^BENCH\|^FIGURE' $$log | tr '\n' ' ')($$log)"; \
	done; \
	echo "top bench, simulator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0; }

bench-test-verilator:
	@mkdir -p $(BENCH_DIR)
	@$(VERILATOR_RUN) --binary --timing -Wno-fatal -j 4 -f tb/dmod_tb.f \
	  --top-module dmod_tb -Mdir $(BENCH_DIR)/verilator > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/verilator_build.log; exit 1; }
	@$(BENCH_PLUSARGS) | { pass=0; fail=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/verilator_$$run.log; \
	  $(BENCH_DIR)/verilator/Vdmod_tb $$args +period_ns=0.941 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "$$args: $$(grep -h '^BENCH\|^FIGURE' $$log | tr '\n' ' ')($$log)"; \
	done; \
	echo "top bench, Verilator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0; }

# FEEDER BENCH
# The feeder alone on every case, in three runs each: records all written, random stalls with
# refused reads, and records that arrive over time with stalls. Each run prints its verdict and
# the row time, in the simulator and in Verilator.
FEEDER_CASES := basic strip_edges calib origin overflow jobs workload random framing late die_entry dense \
  late_horizontals rate_alternate rate_jobs rate_random_3 full_jobs overflow_jobs one_row_jobs
FEEDER_RUNS := plain +stall=25+deny=15 +cut=1+beat=30+stall=10
FEEDER_SEED ?= 1
FEEDER_DIR = $(BUILD)/tests/feeder

.PHONY: feeder-test feeder-test-sim feeder-test-verilator

feeder-test: feeder-test-sim feeder-test-verilator

feeder-test-sim:
	@mkdir -p $(FEEDER_DIR)
	@pass=0; fail=0; \
	for c in $(FEEDER_CASES); do for r in $(FEEDER_RUNS); do \
	  args=$$(echo $$r | sed 's/^plain$$//; s/+/ +/g'); \
	  log=$(FEEDER_DIR)/sim_$${c}_$$(echo $$r | tr -c 'a-z0-9\n' '_').log; \
	  if $(SIM_RUN) -f tests/feeder/dmod_feeder_tb.f --top dmod_feeder_tb --seed $(FEEDER_SEED) \
	      +case=tests/cases/$$c +seed=$(FEEDER_SEED) $$args > $$log 2>&1 && grep -q '^PASS' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "$$c $$r: $$(grep -h '^PASS\|^FIGURE\|FAIL' $$log | tr '\n' ' ')"; \
	done; done; \
	echo "feeder bench, simulator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

feeder-test-verilator:
	@mkdir -p $(FEEDER_DIR)
	@$(VERILATOR_RUN) --binary --timing -Wno-fatal -j 4 -f tests/feeder/dmod_feeder_tb.f \
	  --top-module dmod_feeder_tb -Mdir $(FEEDER_DIR)/verilator > $(FEEDER_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(FEEDER_DIR)/verilator_build.log; exit 1; }
	@pass=0; fail=0; \
	for c in $(FEEDER_CASES); do for r in $(FEEDER_RUNS); do \
	  args=$$(echo $$r | sed 's/^plain$$//; s/+/ +/g'); \
	  log=$(FEEDER_DIR)/verilator_$${c}_$$(echo $$r | tr -c 'a-z0-9\n' '_').log; \
	  if $(FEEDER_DIR)/verilator/Vdmod_feeder_tb +case=tests/cases/$$c +seed=$(FEEDER_SEED) $$args > $$log 2>&1 \
	      && grep -q '^PASS' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "$$c $$r: $$(grep -h '^PASS\|^FIGURE\|FAIL' $$log | tr '\n' ' ')"; \
	done; done; \
	echo "feeder bench, Verilator: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# ROW RATE MISSES
# Cases whose rows hold at most 32 segments but that the feeder does not finish in 32 cycles, in the
# top bench: the sliver rows read 68 records a row, and full_jobs and one_row_jobs take a header beat
# of the stream for each job. One job of sliver rows (slivers) now passes within the lead of its first
# row, four of them (slivers_jobs) do not. They are listed open (signoff/pending), so neither CI nor
# make signoff runs them. make row-rate-record shows where their rows' cycles go.
ROW_RATE_MISS_CASES := slivers slivers_jobs full_jobs one_row_jobs

.PHONY: row-rate-misses row-rate-record

row-rate-misses:
	@mkdir -p $(BENCH_DIR)
	@pass=0; fail=0; \
	for c in $(ROW_RATE_MISS_CASES); do \
	  log=$(BENCH_DIR)/miss_$$c.log; \
	  $(SIM_RUN) -f tb/dmod_tb.f --top dmod_tb --seed $(BENCH_SEED) +test=directed +case=$$c +period_ns=0.941 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "$$c: $$(grep -h '^BENCH\|^FIGURE\|cycles a row' $$log | head -n 3 | tr '\n' ' ')($$log)"; \
	done; \
	echo "row rate misses: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

row-rate-record:
	@mkdir -p $(BENCH_DIR)
	@for c in $(ROW_RATE_MISS_CASES); do \
	  log=$(BENCH_DIR)/record_$$c.log; \
	  $(SIM_RUN) -f tb/dmod_tb.f tests/row_rate/row_monitor.sv --top dmod_tb --top row_monitor --seed $(BENCH_SEED) \
	    +test=directed +case=$$c +period_ns=0.941 > $$log 2>&1; \
	  python3 scripts/row_cycles.py --case $$c $$log || exit 1; \
	done
