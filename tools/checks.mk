# SCAN SHIFT
# A pattern through every chain of the routed tile with scan_en high, in the simulator (four states,
# every flop from X) and in Verilator (two states, random start). Each chain counts once in each run.
# The rule reads the routed netlist and chains.txt as they lie and never starts the layout, so
# make tile must have run. Verilator takes about twelve minutes over the netlist, so its build is kept
# while its sources are unchanged.
SCAN_NETLIST ?= $(BUILD)/dmod_tile/final/dmod_tile.v
SCAN_CHAINS ?= $(BUILD)/dmod_tile/scan_stitch/chains.txt
SCAN_CHAIN_COUNT := 4
SCAN_SEED ?= 1
SCAN_DIR = $(BUILD)/tests/scan
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FILES = $(SCAN_DIR)/cells.v $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_NETLIST)

.PHONY: scan-shift-tile reset-xcheck

scan-shift-tile:
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "no routed tile in $(BUILD)/dmod_tile: run make tile"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@python3 tests/scan/map_cells.py --netlist $(SCAN_NETLIST) --models $(KIT_MODELS) --out $(SCAN_DIR)/cells.v
	@python3 tests/scan/chain_probes.py --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/scan_probes.svh
	@$(SIM_RUN) -nospecify --threads 4 +incdir+$(SCAN_DIR) -f tests/scan/dmod_tile_scan_tb.f $(SCAN_FILES) --top dmod_tile_scan_tb \
	  --seed $(SCAN_SEED) +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) > $(SCAN_DIR)/sim.log 2>&1; \
	  grep -h '^chain [0-9]* [PF]A' $(SCAN_DIR)/sim.log | sed 's/^/simulator: /'
	@sum=$$(cat tests/scan/dmod_tile_scan_tb.f tests/scan/dmod_tile_scan_tb.sv $(SCAN_DIR)/scan_probes.svh $(SCAN_FILES) | sha256sum); \
	if [ "$$sum" != "$$(cat $(SCAN_DIR)/verilator.sum 2>/dev/null)" ]; then \
	  rm -f $(SCAN_DIR)/verilator.sum; \
	  $(VERILATOR_RUN) --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    +incdir+$(SCAN_DIR) -f tests/scan/dmod_tile_scan_tb.f $(SCAN_FILES) --top-module dmod_tile_scan_tb -Mdir $(SCAN_DIR)/verilator \
	    > $(SCAN_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(SCAN_DIR)/verilator_build.log; exit 1; }; \
	  echo "$$sum" > $(SCAN_DIR)/verilator.sum; \
	fi
	@$(SCAN_DIR)/verilator/Vdmod_tile_scan_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	  +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) > $(SCAN_DIR)/verilator.log 2>&1; \
	  grep -h '^chain [0-9]* [PF]A' $(SCAN_DIR)/verilator.log | sed 's/^/Verilator: /'
	@pass=$$(cat $(SCAN_DIR)/sim.log $(SCAN_DIR)/verilator.log | grep -c '^chain [0-9]* PASS'); \
	fail=$$((2 * $(SCAN_CHAIN_COUNT) - pass)); \
	echo "scan shift: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SCAN SHIFT OF THE TOP
# The same shift through the 17 chains of the top's last netlist, with the eight tiles from their
# routed netlist, in the simulator alone. Each tile chain that a top chain passes is expanded from
# the tile's chains.txt, so the probes reach the tiles' flops too. Verilator is left out, because
# its build of the whole netlist had not got past the front end after 20 minutes. The top's chains are
# ordered again on the clock tree's leaves, so their order is the clock tree stage's.
SCAN_TOP_NETLIST ?= $(BUILD)/dmod_top/final/dmod_top.v
SCAN_TOP_CHAINS ?= $(BUILD)/dmod_top/cts/chains.txt
SCAN_TOP_CHAIN_COUNT := 17
SCAN_TOP_DIR = $(BUILD)/tests/scan_top
SCAN_TOP_FILES = $(SCAN_TOP_DIR)/cells.v $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_NETLIST) $(SCAN_TOP_NETLIST)

.PHONY: scan-shift-top

scan-shift-top:
	@for input in $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  test -f $$input || { echo "scan shift top: no $$input"; exit 1; }; \
	done
	@mkdir -p $(SCAN_TOP_DIR)
	@python3 tests/scan/map_cells.py --netlist $(SCAN_NETLIST) $(SCAN_TOP_NETLIST) --models $(KIT_MODELS) --out $(SCAN_TOP_DIR)/cells.v
	@python3 tests/scan/chain_probes.py --chains $(SCAN_TOP_CHAINS) --block-chains $(SCAN_CHAINS) \
	  --table $(SCAN_TOP_DIR)/chains_flat.txt --out $(SCAN_TOP_DIR)/scan_top_probes.svh
	@start=$$(date +%s); \
	$(SIM_RUN) -nospecify --threads 4 --build-threads 4 +incdir+$(SCAN_TOP_DIR) -f tests/scan/dmod_top_scan_tb.f $(SCAN_TOP_FILES) \
	  --top dmod_top_scan_tb --seed $(SCAN_SEED) +chains=$(SCAN_TOP_DIR)/chains_flat.txt +seed=$(SCAN_SEED) \
	  > $(SCAN_TOP_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo "simulator: $$(($$(date +%s) - start)) s, exit $$status, log in $(SCAN_TOP_DIR)/sim.log"; \
	grep -h '^chain [0-9]* [PF]A' $(SCAN_TOP_DIR)/sim.log || tail -n 20 $(SCAN_TOP_DIR)/sim.log; \
	pass=$$(grep -c '^chain [0-9]* PASS' $(SCAN_TOP_DIR)/sim.log); \
	fail=$$(($(SCAN_TOP_CHAIN_COUNT) - pass)); \
	echo "scan shift top: $$pass passed, $$fail failed"; \
	test $$fail -eq 0 -a $$status -eq 0

# RESET X CHECK
# The top's RTL in four states from X, with both resets applied while both clocks run, once with the
# inputs idle and once with case basic. Any unknown control output after reset fails the run.
RESET_SEED ?= 1
RESET_RUNS := idle basic
RESET_FILES ?= tests/reset/dmod_reset_xcheck_tb.f
RESET_DIR = $(BUILD)/tests/reset

reset-xcheck:
	@mkdir -p $(RESET_DIR)
	@pass=0; fail=0; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_DIR)/sim_$$run.log; \
	  if $(SIM_RUN) --threads 4 -f $(RESET_FILES) --top dmod_reset_xcheck_tb --seed $(RESET_SEED) \
	      $$(test $$run = idle || echo +case=tests/cases/$$run) > $$log 2>&1 \
	     && grep -q '^reset xcheck PASS' $$log; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  echo "$$run: $$(grep -h '^reset xcheck' $$log || echo "no verdict, see $$log")"; \
	  grep -h -m 1 '^ERROR' $$log | sed 's/^/  first /'; \
	done; \
	echo "reset xcheck: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# STALL UNDER THE SUSTAINED WORKLOAD
# The workload case with a random beam_ready, random stream gaps and CTRL.pause written at random
# times, once on the RTL and once on the routed top with its tiles, in the simulator. Each run
# prints the output verdict, the stall events of each cause and the worst cycles from a condition
# register to the hold of every clock gate, and all of it goes into one log. The netlist rule reads
# the netlists as they lie and never starts the layout. STALL_WORKLOAD_ARGS adds plusargs to both runs.
STALL_WORKLOAD_CASE ?= workload
STALL_WORKLOAD_SEED ?= 1
STALL_WORKLOAD_ARGS ?=
STALL_WORKLOAD_TOP_NETLIST ?= $(BUILD)/dmod_top/final/dmod_top.v
STALL_WORKLOAD_TILE_NETLIST ?= $(BUILD)/dmod_tile/final/dmod_tile.v
STALL_WORKLOAD_THREADS := 3
STALL_WORKLOAD_DIR = $(BUILD)/tests/stall_workload
STALL_WORKLOAD_LOG = $(STALL_WORKLOAD_DIR)/stall_workload.log
STALL_WORKLOAD_LINES := ^case\|^beam_ready\|^beam words\|^OUTPUT\|^STALL\|^CLOCK GATES\|^FIGURE\|^gate \|^[0-9]* gates\|^[0-9]* holds\|^timed out\|^condition\|^STATUS\|pslverr\|^word \|^extra\|ERROR
STALL_WORKLOAD_RUN = $(SIM_RUN) --threads $(STALL_WORKLOAD_THREADS) --build-threads $(STALL_WORKLOAD_THREADS) \
  --seed $(STALL_WORKLOAD_SEED) --top dmod_stall_workload_tb +case=tests/cases/$(STALL_WORKLOAD_CASE) $(STALL_WORKLOAD_ARGS)

# $(call stall_workload_verdict,RUN): the run's lines into the log, and its exit status.
define stall_workload_verdict
status=$$?; \
seconds=$$(($$(date +%s) - start)); \
{ grep -h '$(STALL_WORKLOAD_LINES)' $(STALL_WORKLOAD_DIR)/$(1).log | sed 's/^/$(1): /'; \
  echo "$(1): simulator exit $$status, $$seconds s, log in $(STALL_WORKLOAD_DIR)/$(1).log"; } | tee -a $(STALL_WORKLOAD_LOG); \
test $$status -eq 0 && grep -q '^STALL WORKLOAD PASS' $(STALL_WORKLOAD_DIR)/$(1).log
endef

.PHONY: stall-workload stall-workload-rtl stall-workload-netlist

stall-workload:
	@mkdir -p $(STALL_WORKLOAD_DIR)
	@rm -f $(STALL_WORKLOAD_LOG)
	@failed=0; \
	for run in rtl netlist; do \
	  $(MAKE) --no-print-directory stall-workload-$$run || failed=$$((failed + 1)); \
	done; \
	echo "stall workload: $$((2 - failed)) passed, $$failed failed" | tee -a $(STALL_WORKLOAD_LOG); \
	test $$failed -eq 0

stall-workload-rtl:
	@mkdir -p $(STALL_WORKLOAD_DIR)
	@start=$$(date +%s); \
	$(STALL_WORKLOAD_RUN) $(dmod_top_RTL) tb/models/ICGx1_ASAP7_75t_L.v -f tests/stall_workload/dmod_stall_workload_tb.f \
	  > $(STALL_WORKLOAD_DIR)/rtl.log 2>&1; \
	$(call stall_workload_verdict,rtl)

# The condition registers are found by their names and the clock gates by their cell, and the probe
# script fails when any is missing. The cell models are made as for the scan shift.
STALL_WORKLOAD_GATE_CELL ?= ICG
STALL_WORKLOAD_NETLIST_FILES = $(STALL_WORKLOAD_DIR)/cells.v $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) \
  $(STALL_WORKLOAD_TILE_NETLIST) $(STALL_WORKLOAD_TOP_NETLIST)

stall-workload-netlist:
	@mkdir -p $(STALL_WORKLOAD_DIR)
	@for input in $(STALL_WORKLOAD_TOP_NETLIST) $(STALL_WORKLOAD_TILE_NETLIST); do \
	  test -f $$input || { echo "netlist: no $$input" | tee -a $(STALL_WORKLOAD_LOG); exit 1; }; \
	done
	@echo "netlist: $(STALL_WORKLOAD_TOP_NETLIST) with $(STALL_WORKLOAD_TILE_NETLIST)" | tee -a $(STALL_WORKLOAD_LOG)
	@{ python3 tests/scan/map_cells.py --netlist $(STALL_WORKLOAD_TILE_NETLIST) $(STALL_WORKLOAD_TOP_NETLIST) \
	     --models $(KIT_MODELS) --out $(STALL_WORKLOAD_DIR)/cells.v \
	   && python3 tests/stall_workload/netlist_probes.py --top $(STALL_WORKLOAD_TOP_NETLIST) \
	     --tile $(STALL_WORKLOAD_TILE_NETLIST) --gate-cell $(STALL_WORKLOAD_GATE_CELL) \
	     --out $(STALL_WORKLOAD_DIR)/stall_workload_netlist.svh; } > $(STALL_WORKLOAD_DIR)/probes.log 2>&1; \
	status=$$?; \
	sed 's/^/netlist: /' $(STALL_WORKLOAD_DIR)/probes.log | tee -a $(STALL_WORKLOAD_LOG); \
	test $$status -eq 0
	@start=$$(date +%s); \
	$(STALL_WORKLOAD_RUN) -nospecify +define+NETLIST +incdir+$(STALL_WORKLOAD_DIR) \
	  -f tests/stall_workload/dmod_stall_workload_tb.f $(STALL_WORKLOAD_NETLIST_FILES) > $(STALL_WORKLOAD_DIR)/netlist.log 2>&1; \
	$(call stall_workload_verdict,netlist)
