FLOW_HOME ?= /opt/orfs/flow
BUILD := build
NUM_CORES ?= 8

.PHONY: all tile top ci clean cases model-test place-tile equivalence-tile equivalence-top early-tile early-top \
  signoff-design-tile signoff-design-top route-tile gds-tile signoff-tile cts-top global-route-top \
  flat-timing-top route-top gds-top views-top place-top
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: tile top

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SC_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

# LVT comes first and gives the flops, so the sequential cells are read in LVT alone. SLVT adds fast
# combinational cells, within the share that the specification allows.
corner_libs = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_$(1)_nldm_*.lib.gz)) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_$(1)_nldm_*.lib.gz))
LIB_FILES_slow := $(call corner_libs,SS)
LIB_FILES_typical := $(call corner_libs,TT)
LIB_FILES_fast := $(call corner_libs,FF)
CORNERS := slow typical fast

# Clock tree, routing and final timing repair and report setup at the slow and hold at the fast corner,
# in one session.
REPAIR_CORNERS := slow fast

# DFFHQx4 has no scan twin. The small and the fractional drives are barred as in the platform.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# DESIGN
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
dmod_tile_RTL := $(call design_files,dmod_tile)
dmod_top_RTL := $(call design_files,dmod_top)
dmod_tile_SYNTH_FILES := $(dmod_tile_RTL)

# The top is synthesized without the tile's own RTL, which its slow view replaces.
SHARED_RTL := rtl/dmod_pkg.sv rtl/dmod_clock_gate.sv
dmod_top_SYNTH_FILES := $(filter-out $(filter-out $(SHARED_RTL),$(dmod_tile_RTL)),$(dmod_top_RTL))
dmod_tile_SDC := constraints/dmod_tile.func.sdc
dmod_top_SDC := constraints/dmod_top.func.sdc
TILE_VIEWS := $(BUILD)/dmod_tile/abstract

include tools/tools.mk
include tools/checks.mk

# STAGE STAMPS
# A stamp holds the hash of what its stage reads: files, settings and tool versions. It changes only
# when that content changes, so stages rerun on content, not on dates.
FORCE:

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_FILES := flow/load.tcl
FLOW_SETTINGS = $(DESIGN_NAME) $(NUM_CORES) $(PLATFORM_DIR) $(LIB_FILES) $(ADDITIONAL_LIBS) \
  $(ADDITIONAL_LEFS) $(DONT_USE_CELLS)

# The grid stage's trim at the keep-out and its folder are changed only by the keep-out check's bad
# case, never from the caller's environment, which no stamp holds.
unexport KEEPOUT_TRIM PDN_DIR

# LEVELS
# $(call level,LEVEL): the stages of one level, from synthesis to placement.
define level
$(BUILD)/$(1)/%: export DESIGN_NAME := $(1)
$(BUILD)/$(1)/%: export RESULTS_DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/%: export SYNTH_FILES := $($(1)_SYNTH_FILES)
$(BUILD)/$(1)/%: export SDC_FILE := $($(1)_SDC)
$(BUILD)/$(1)/%: export NUM_CORES := $(NUM_CORES)
$(BUILD)/$(1)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(BUILD)/$(1)/%: export TECH_LEF := $(TECH_LEF)
$(BUILD)/$(1)/%: export SC_LEF := $(SC_LEF)
$(BUILD)/$(1)/%: export LIB_FILES := $(LIB_FILES_slow)
$(BUILD)/$(1)/%: export DONT_USE_CELLS := $(DONT_USE_CELLS)

$(BUILD)/$(1)/synth/stamp: $($(1)_SYNTH_FILES) $($(1)_SDC) tools/synth.tcl $($(1)_BLOCK_VIEWS) FORCE
	$$(call stamp,$$(FLOW_SETTINGS))
$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/stamp
	$$(synthesize)

$(BUILD)/$(1)/floorplan/stamp: $(BUILD)/$(1)/synth/netlist.v $($(1)_SDC) flow/floorplan.tcl flow/$(1).tcl $(FLOW_FILES) $($(1)_BLOCK_VIEWS) FORCE
	$$(call stamp,$$(FLOW_SETTINGS))
$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/stamp
	$$(call layout_stage,floorplan)

$(BUILD)/$(1)/scan/stamp: $(BUILD)/$(1)/floorplan/floorplan.odb $($(1)_SDC) flow/scan.tcl flow/$(1).tcl $(FLOW_FILES) FORCE
	$$(call stamp,$$(FLOW_SETTINGS))
$(BUILD)/$(1)/scan/scan.odb: $(BUILD)/$(1)/scan/stamp
	$$(call layout_stage,scan)

$(BUILD)/$(1)/pdn/stamp: $(BUILD)/$(1)/scan/scan.odb $($(1)_SDC) flow/pdn.tcl flow/$(1).tcl $(FLOW_FILES) FORCE
	$$(call stamp,$$(FLOW_SETTINGS))
$(BUILD)/$(1)/pdn/pdn.odb $(BUILD)/$(1)/pdn/pdn.def &: $(BUILD)/$(1)/pdn/stamp
	$$(call layout_stage,pdn)

$(BUILD)/$(1)/place/stamp: $(BUILD)/$(1)/pdn/pdn.odb $($(1)_SDC) flow/place.tcl flow/$(1).tcl $(FLOW_FILES) $($(1)_BLOCK_REPORTS) FORCE
	$$(call stamp,$$(FLOW_SETTINGS))
$(BUILD)/$(1)/place/placed.odb $(BUILD)/$(1)/place/placed.def $(BUILD)/$(1)/place/placed.v \
  $(BUILD)/$(1)/place/utilization.rpt &: $(BUILD)/$(1)/place/stamp
	$$(call layout_stage,place)
endef

# The top reads the tile as a block: its abstract, its timing view at the slow corner, and the cell
# area of its placement for the utilization figure.
dmod_top_BLOCK_VIEWS := $(TILE_VIEWS)/dmod_tile.lef $(TILE_VIEWS)/dmod_tile_slow.lib
dmod_top_BLOCK_REPORTS := $(BUILD)/dmod_tile/place/utilization.rpt
$(BUILD)/dmod_top/%: export ADDITIONAL_LEFS := $(SRAM_LEF) $(TILE_VIEWS)/dmod_tile.lef
$(BUILD)/dmod_top/%: export ADDITIONAL_LIBS := $(SRAM_LIB) $(TILE_VIEWS)/dmod_tile_slow.lib
$(BUILD)/dmod_top/place/%: export BLOCK_CELL_AREA = $(shell awk '$$1 == "cell_area_um2" { print $$2 }' $(dmod_top_BLOCK_REPORTS))
$(BUILD)/dmod_tile/%: export ADDITIONAL_LEFS :=
$(BUILD)/dmod_tile/%: export ADDITIONAL_LIBS :=

$(eval $(call level,dmod_tile))
$(eval $(call level,dmod_top))

# TILE AFTER PLACEMENT
# Scan stitching, clock tree, global and detailed route and the final database, each stage in a session
# of its own that saves its database and a DEF. All but the stitching time the slow and the fast corner
# together.
TILE := $(BUILD)/dmod_tile
TILE_CORNER_FILES := flow/corners.tcl flow/reports.tcl $(FLOW_FILES)
TILE_CORNER_SETTINGS = $(FLOW_SETTINGS) $(REPAIR_CORNERS) $(LIB_FILES_fast)
$(TILE)/%: export REPAIR_CORNERS := $(REPAIR_CORNERS)
$(TILE)/%: export LIB_FILES_slow := $(LIB_FILES_slow)
$(TILE)/%: export LIB_FILES_fast := $(LIB_FILES_fast)
# A stage of the tile that is built for one of the top's stages would take the top's block views
# from it, so the tile names its own, which are none.
$(TILE)/%: export ADDITIONAL_LIBS_slow :=
$(TILE)/%: export ADDITIONAL_LIBS_fast :=

$(TILE)/scan_stitch/stamp: $(TILE)/place/placed.odb $(dmod_tile_SDC) flow/scan_stitch.tcl flow/dmod_tile.tcl $(FLOW_FILES) FORCE
	$(call stamp,$(FLOW_SETTINGS))
$(TILE)/scan_stitch/stitched.odb $(TILE)/scan_stitch/chains.txt &: $(TILE)/scan_stitch/stamp
	$(call layout_stage,scan_stitch)

$(TILE)/cts/stamp: $(TILE)/scan_stitch/stitched.odb $(dmod_tile_SDC) flow/cts.tcl flow/dmod_tile.tcl $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TILE_CORNER_SETTINGS) $(CTS_ARGS))
$(TILE)/cts/cts.odb: $(TILE)/cts/stamp
	$(call layout_stage,cts)

$(TILE)/global_route/stamp: $(TILE)/cts/cts.odb $(dmod_tile_SDC) flow/global_route.tcl flow/dmod_tile.tcl $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TILE_CORNER_SETTINGS))
$(TILE)/global_route/global_route.odb: $(TILE)/global_route/stamp
	$(call layout_stage,global_route)

$(TILE)/detail_route/stamp: $(TILE)/global_route/global_route.odb $(dmod_tile_SDC) flow/detail_route.tcl flow/dmod_tile.tcl $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TILE_CORNER_SETTINGS))
$(TILE)/detail_route/routed.odb: $(TILE)/detail_route/stamp
	$(call layout_stage,detail_route)

# The ECO repairs what the extraction of the routed tile still misses, and passes a clean database on.
$(TILE)/eco/stamp: $(TILE)/detail_route/routed.odb $(dmod_tile_SDC) flow/eco.tcl flow/dmod_tile.tcl $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TILE_CORNER_SETTINGS))
$(TILE)/eco/eco.odb: $(TILE)/eco/stamp
	$(call layout_stage,eco)

$(TILE)/final/stamp: $(TILE)/eco/eco.odb $(dmod_tile_SDC) flow/final.tcl flow/dmod_tile.tcl $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TILE_CORNER_SETTINGS))
$(TILE)/final/dmod_tile.odb $(TILE)/final/dmod_tile.def $(TILE)/final/dmod_tile.v $(TILE)/final/dmod_tile.spef &: $(TILE)/final/stamp
	$(call layout_stage,final)

# TILE GDS
# The routed DEF with the kit's cell layouts, the cells kept as instances.
$(TILE)/final/gds.stamp: $(TILE)/final/dmod_tile.def flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(SC_GDS) FORCE
	$(call stamp,)
$(TILE)/final/dmod_tile.gds: $(TILE)/final/gds.stamp
	@echo "GDS of dmod_tile"
	@$(PYTHON_EXE) flow/gds.py --def $(TILE)/final/dmod_tile.def --top dmod_tile --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) --cells $(SC_GDS) --out $@ > $(TILE)/final/gds.log 2>&1 \
	  || { tail -n 20 $(TILE)/final/gds.log; exit 1; }

# TILE VIEWS
# The routed tile's LEF and one Liberty view for each corner, with extracted parasitics. One session for
# each corner, so that each view has its own corner's clock-to-output.
$(TILE_VIEWS)/stamp: $(TILE)/final/dmod_tile.odb $(TILE)/final/dmod_tile.spef $(dmod_tile_SDC) flow/views.tcl flow/dmod_tile.tcl $(FLOW_FILES) FORCE
	$(call stamp,$(FLOW_SETTINGS) $(LIB_FILES_typical) $(LIB_FILES_fast))
$(TILE_VIEWS)/dmod_tile.lef $(foreach corner,$(CORNERS),$(TILE_VIEWS)/dmod_tile_$(corner).lib) &: $(TILE_VIEWS)/stamp
	$(call layout_stage,views,slow)
	$(call layout_stage,views,typical)
	$(call layout_stage,views,fast)

# TOP AFTER PLACEMENT
# Scan stitching, clock tree and global route, as for the tile. Each corner of the session reads the
# tile's view of that corner.
TOP := $(BUILD)/dmod_top
TOP_STAGE_DIRS := $(TOP)/scan_stitch/% $(TOP)/cts/% $(TOP)/global_route/% $(TOP)/flat_timing/% \
  $(TOP)/detail_route/% $(TOP)/eco/% $(TOP)/final/% $(TOP)/abstract/%
TOP_CORNER_SETTINGS = $(TILE_CORNER_SETTINGS) $(ADDITIONAL_LIBS_slow) $(ADDITIONAL_LIBS_fast)
$(TOP_STAGE_DIRS): export REPAIR_CORNERS := $(REPAIR_CORNERS)
$(TOP_STAGE_DIRS): export LIB_FILES_slow := $(LIB_FILES_slow)
$(TOP_STAGE_DIRS): export LIB_FILES_fast := $(LIB_FILES_fast)
$(TOP_STAGE_DIRS): export ADDITIONAL_LIBS_slow := $(SRAM_LIB) $(TILE_VIEWS)/dmod_tile_slow.lib
$(TOP_STAGE_DIRS): export ADDITIONAL_LIBS_fast := $(SRAM_LIB) $(TILE_VIEWS)/dmod_tile_fast.lib

$(TOP)/scan_stitch/stamp: $(TOP)/place/placed.odb $(dmod_top_SDC) flow/scan_stitch.tcl flow/dmod_top.tcl $(FLOW_FILES) FORCE
	$(call stamp,$(FLOW_SETTINGS))
$(TOP)/scan_stitch/stitched.odb $(TOP)/scan_stitch/chains.txt &: $(TOP)/scan_stitch/stamp
	$(call layout_stage,scan_stitch)

$(TOP)/cts/stamp: $(TOP)/scan_stitch/stitched.odb $(dmod_top_SDC) flow/cts.tcl flow/scan_order.tcl flow/dmod_top.tcl $(TILE_CORNER_FILES) \
  $(TILE_VIEWS)/dmod_tile_fast.lib FORCE
	$(call stamp,$(TOP_CORNER_SETTINGS) $(CTS_ARGS))
$(TOP)/cts/cts.odb: $(TOP)/cts/stamp
	$(call layout_stage,cts)

$(TOP)/global_route/stamp: $(TOP)/cts/cts.odb $(dmod_top_SDC) flow/global_route.tcl flow/dmod_top.tcl $(TILE_CORNER_FILES) \
  $(TILE_VIEWS)/dmod_tile_fast.lib $(TOP_GLOBAL_ROUTE_HOOK) FORCE
	$(call stamp,$(TOP_CORNER_SETTINGS))
$(TOP)/global_route/global_route.odb: $(TOP)/global_route/stamp
	$(call layout_stage,global_route)

$(TOP)/detail_route/stamp: $(TOP)/global_route/global_route.odb $(dmod_top_SDC) flow/detail_route.tcl flow/dmod_top.tcl \
  $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TOP_CORNER_SETTINGS))
$(TOP)/detail_route/routed.odb: $(TOP)/detail_route/stamp
	$(call layout_stage,detail_route)

$(TOP)/eco/stamp: $(TOP)/detail_route/routed.odb $(dmod_top_SDC) flow/eco.tcl flow/dmod_top.tcl $(TILE_CORNER_FILES) \
  $(TOP_GLOBAL_ROUTE_HOOK) FORCE
	$(call stamp,$(TOP_CORNER_SETTINGS))
$(TOP)/eco/eco.odb: $(TOP)/eco/stamp
	$(call layout_stage,eco)

$(TOP)/final/stamp: $(TOP)/eco/eco.odb $(dmod_top_SDC) flow/final.tcl flow/dmod_top.tcl $(TILE_CORNER_FILES) FORCE
	$(call stamp,$(TOP_CORNER_SETTINGS))
$(TOP)/final/dmod_top.odb $(TOP)/final/dmod_top.def $(TOP)/final/dmod_top.v $(TOP)/final/dmod_top.spef &: $(TOP)/final/stamp
	$(call layout_stage,final)

# TOP GDS
# The tile's GDS goes in under its instances. The SRAMs have no layout in the kit and stay black boxes.
$(TOP)/final/gds.stamp: $(TOP)/final/dmod_top.def $(TILE)/final/dmod_tile.gds flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) \
  $(SC_LEF) $(SC_GDS) $(SRAM_LEF) FORCE
	$(call stamp,)
$(TOP)/final/dmod_top.gds: $(TOP)/final/gds.stamp
	@echo "GDS of dmod_top"
	@$(PYTHON_EXE) flow/gds.py --def $(TOP)/final/dmod_top.def --top dmod_top --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_VIEWS)/dmod_tile.lef --cells $(SC_GDS) \
	  --blocks $(TILE)/final/dmod_tile.gds --black-boxes fakeram_256x64 --out $@ > $(TOP)/final/gds.log 2>&1 \
	  || { tail -n 20 $(TOP)/final/gds.log; exit 1; }

# TOP VIEWS
# The top's LEF and Liberty for the chip, each corner in a session of its own with the tile's view of
# that corner.
TOP_VIEWS := $(TOP)/abstract
$(TOP_VIEWS)/stamp: $(TOP)/final/dmod_top.odb $(TOP)/final/dmod_top.spef $(dmod_top_SDC) flow/views.tcl flow/dmod_top.tcl \
  $(FLOW_FILES) $(foreach corner,$(CORNERS),$(TILE_VIEWS)/dmod_tile_$(corner).lib) FORCE
	$(call stamp,$(FLOW_SETTINGS) $(LIB_FILES_typical) $(LIB_FILES_fast))
define top_view
$(TOP_VIEWS)/dmod_top_$(1).lib: export ADDITIONAL_LIBS := $(SRAM_LIB) $(TILE_VIEWS)/dmod_tile_$(1).lib
$(TOP_VIEWS)/dmod_top_$(1).lib: $(TOP_VIEWS)/stamp
	$$(call layout_stage,views,$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call top_view,$(corner))))
$(TOP_VIEWS)/dmod_top.lef: $(TOP_VIEWS)/dmod_top_slow.lib

# CORRELATION
# The final database of a level timed once with the layout's extraction and once with the extraction of
# its last whole sign-off run, one corner a session. The endpoints' differences set the hold margin of the
# layout's repair (doc/constraints.rst). It fails where the sign-off run's parasitics are missing.
# SIGNOFF_RUN names another run folder.
CORRELATION_MACROS_dmod_tile :=
CORRELATION_MACROS_dmod_top := $(SRAM_LIB) $(TILE_VIEWS)/dmod_tile_CORNER.lib
CORRELATION_LAYOUT_dmod_tile := $(TILE)/final
CORRELATION_LAYOUT_dmod_top := $(TOP)/final
CORRELATION_RUN_dmod_tile := $(BUILD)/signoff/dmod_tile_full
CORRELATION_RUN_dmod_top := $(BUILD)/signoff/dmod_top_full

.PHONY: correlation-tile correlation-top
correlation-tile correlation-top: correlation-%:
	@level=dmod_$*; run=$(or $(SIGNOFF_RUN),$(CORRELATION_RUN_dmod_$*))/parasitics; out=$(BUILD)/$$level/correlation; \
	mkdir -p $$out; \
	for corner in slow fast; do \
	  spef=$$run/$$(test $$corner = slow && echo SS || echo FF).spef; \
	  test -s $$spef || { echo "no sign-off extraction $$spef"; exit 1; }; \
	  libs="$(LIB_FILES_slow)"; test $$corner = fast && libs="$(LIB_FILES_fast)"; \
	  macros=$$(echo "$(CORRELATION_MACROS_dmod_$*)" | sed "s/CORNER/$$corner/g"); \
	  for parasitics in layout signoff; do \
	    echo "correlation of $$level at the $$corner corner with the $$parasitics extraction"; \
	    DESIGN_NAME=$$level RESULTS_DIR=$(BUILD)/$$level SDC_FILE=constraints/$$level.func.sdc NUM_CORES=$(NUM_CORES) \
	    CORNER=$$corner LIB_FILES="$$libs" ADDITIONAL_LIBS="$$macros" CORRELATION_PARASITICS=$$parasitics \
	    CORRELATION_LAYOUT_DIR=$(CORRELATION_LAYOUT_dmod_$*) SIGNOFF_SPEF=$$spef \
	    $(PNR_RUN) flow/correlation.tcl > $$out/$${corner}_$$parasitics.log 2>&1 \
	      || { tail -n 20 $$out/$${corner}_$$parasitics.log; exit 1; }; \
	  done; \
	done; \
	margin=$$(awk '$$1 == "set" && $$2 == "hold_margin" { print $$3 }' flow/$$level.tcl); \
	test -n "$$margin" || { echo "no hold_margin in flow/$$level.tcl"; exit 1; }; \
	python3 scripts/correlation.py --margin $$margin --out $$out/hold.rpt \
	  --corner slow:$$out/slow_layout_hold.rpt:$$out/slow_signoff_hold.rpt \
	  --corner fast:$$out/fast_layout_hold.rpt:$$out/fast_signoff_hold.rpt && \
	python3 scripts/correlation.py --window 100 --out $$out/setup.rpt \
	  --corner slow:$$out/slow_layout_setup.rpt:$$out/slow_signoff_setup.rpt

# TOP FLAT TIMING
# The routed top with the routed tile's netlist and extraction in every copy, one corner a session.
$(TOP)/flat_timing/%: export FLAT_STAGE := final
$(TOP)/flat_timing/%: export FLAT_BLOCK_DIR := $(TILE)/final
$(TOP)/flat_timing/%: export FLAT_MACRO_LIBS := $(SRAM_LIB)
$(TOP)/flat_timing/%: export FLAT_BLOCK_SPEF := 1
$(TOP)/flat_timing/stamp: $(TOP)/final/dmod_top.v $(TOP)/final/dmod_top.spef $(TILE)/final/dmod_tile.v \
  $(TILE)/final/dmod_tile.spef $(dmod_top_SDC) flow/flat_timing.tcl flow/dmod_top.tcl FORCE
	$(call stamp,$(TOP_CORNER_SETTINGS))
$(TOP)/flat_timing/flat_figures_slow.rpt $(TOP)/flat_timing/flat_figures_fast.rpt &: $(TOP)/flat_timing/stamp
	$(call layout_stage,flat_timing,slow)
	$(call layout_stage,flat_timing,fast)

# The same session without the tiles' extraction must stop on the drivers that have no parasitics.
.PHONY: flat-timing-bad
flat-timing-bad: $(TOP)/flat_timing/flat_figures_slow.rpt
	@rm -f $(TOP)/flat_timing/bad.log
	@$(MAKE) --no-print-directory $(TOP)/flat_timing/bad.log
$(TOP)/flat_timing/bad.log: export FLAT_BLOCK_SPEF := 0
$(TOP)/flat_timing/bad.log:
	@CORNER=slow LIB_FILES="$(LIB_FILES_slow)" $(PNR_RUN) flow/flat_timing.tcl > $@.tmp 2>&1; test $$? -ne 0
	@grep -m 1 '^parasitics: ' $@.tmp
	@grep -q 'drivers with a load have no parasitics' $@.tmp
	@mv $@.tmp $@
	@echo "flat timing stops on a design whose tiles have no parasitics, as it must"

# Both corners' figures against their limits: setup and hold WNS at least 0 and the spread of the clock
# arrivals at most the specification's skew limit.
FLAT_SKEW_LIMIT := 100
flat_check = $(PYTHON_EXE) scripts/flat_check.py --skew-limit $(FLAT_SKEW_LIMIT) $(1)

flat-timing-top: $(TOP)/flat_timing/flat_figures_slow.rpt $(TOP)/flat_timing/flat_figures_fast.rpt
	@$(call flat_check,$(TOP)/flat_timing)

# Copies of both reports with one figure changed, past its limit or left out, each of which must fail
# the check with its own line. They read the reports as they lie and never start a layout stage.
# FLAT_FIGURES names another folder of reports.
FLAT_FIGURES := $(TOP)/flat_timing
FLAT_LIMITS_BAD_DIR := $(TOP)/flat_limits_bad

define flat_limits_case
	@rm -rf $(FLAT_LIMITS_BAD_DIR)/$(1) && mkdir -p $(FLAT_LIMITS_BAD_DIR)/$(1)
	@cp $(FLAT_FIGURES)/flat_figures_slow.rpt $(FLAT_FIGURES)/flat_figures_fast.rpt $(FLAT_LIMITS_BAD_DIR)/$(1)
	@awk '$$1 == "$(3)" { $(if $(4),print "$(3) $(4)"; )edits++; next } { print } END { exit (edits != 1) }' \
	  $(FLAT_FIGURES)/flat_figures_$(2).rpt > $(FLAT_LIMITS_BAD_DIR)/$(1)/flat_figures_$(2).rpt \
	  || { echo "flat limits bad: no single $(3) line in $(FLAT_FIGURES)/flat_figures_$(2).rpt"; exit 1; }
	@echo "$(1): $(3) at the $(2) corner $(if $(4),set to $(4),left out)"
	@$(call flat_check,$(FLAT_LIMITS_BAD_DIR)/$(1)) > $(FLAT_LIMITS_BAD_DIR)/$(1)/check.log 2>&1; status=$$?; \
	  sed 's/^/  /' $(FLAT_LIMITS_BAD_DIR)/$(1)/check.log; \
	  test $$status -eq $(5) || { echo "flat limits bad: $(1) exited with $$status, not $(5)"; exit 1; }
	@grep -qF '$(6)' $(FLAT_LIMITS_BAD_DIR)/$(1)/check.log \
	  || { echo "flat limits bad: $(1) did not fail with '$(6)'"; exit 1; }
endef

.PHONY: flat-limits-bad
flat-limits-bad:
	@for corner in slow fast; do \
	  test -s $(FLAT_FIGURES)/flat_figures_$$corner.rpt || { echo "flat limits bad: no $(FLAT_FIGURES)/flat_figures_$$corner.rpt"; exit 1; }; \
	done
	$(call flat_limits_case,hold_ff,fast,hold_wns_ps,-5.0,1,MISS hold_wns_ps -5.0 at FF is below 0)
	$(call flat_limits_case,setup_ss,slow,setup_wns_ps,-2.0,1,MISS setup_wns_ps -2.0 at SS is below 0)
	$(call flat_limits_case,skew_ss,slow,skew_ps,130.0,1,MISS skew_ps 130.0 at SS is above $(FLAT_SKEW_LIMIT))
	$(call flat_limits_case,no_skew_ff,fast,skew_ps,,2,flat_figures_fast.rpt: no skew_ps)
	@echo "the flat timing check fails on each figure past its limit and on a missing one, as it must"

# EQUIVALENCE
# The placed netlist of each level against its RTL, the tiles as boxes at the top.
$(BUILD)/%/equivalence/pass: EQUIV_DIR = $(realpath $(BUILD))/$*/equivalence
$(BUILD)/dmod_tile/equivalence.stamp: $(BUILD)/dmod_tile/place/placed.v $(dmod_tile_RTL) tools/netlist_trim.tcl tools/tools.mk FORCE
	$(call stamp,$(FLOW_SETTINGS))
$(BUILD)/dmod_tile/equivalence/pass: $(BUILD)/dmod_tile/equivalence.stamp
	$(call equivalence,dmod_tile,clk_core)
$(BUILD)/dmod_top/equivalence.stamp: $(BUILD)/dmod_top/place/placed.v $(dmod_top_RTL) tools/netlist_trim.tcl tools/tools.mk FORCE
	$(call stamp,$(FLOW_SETTINGS))
$(BUILD)/dmod_top/equivalence/pass: $(BUILD)/dmod_top/equivalence.stamp
	$(call equivalence,dmod_top,clk_core pclk)

# SIGN-OFF
# Coverage joined at the RTL freeze.
signoff-design-tile signoff-design-top: signoff-design-%:
	signoff run signoff/dmod_$*.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff_ci/$*

early-tile: $(BUILD)/dmod_tile/place/placed.def
	signoff run signoff/dmod_tile.toml --early $<

early-top: $(BUILD)/dmod_top/synth/netlist.v
	signoff run signoff/dmod_top.toml --early $<

# A whole run of each level, which takes many minutes. The top's run reads the tile's, so the tile goes
# first. Only SIGNOFF PASS passes here, and each run renews its figures in runs/signoff.csv.
signoff-tile signoff-top: signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/dmod_$*.toml -j 4 --record --out $(BUILD)/signoff/dmod_$*_full | tee $(BUILD)/signoff/dmod_$*_full.log
	@tail -n 1 $(BUILD)/signoff/dmod_$*_full.log | grep -q '^SIGNOFF PASS'

# EVERY LEVEL
# Both levels from a clean checkout to GDS, a whole sign-off run of each and the project's own checks
# on the routed design. It runs outside CI. Every check runs, whatever failed before it.
SIGNOFF_CHECKS := signoff-tile signoff-top correlation-tile correlation-top flat-timing-top flat-timing-bad \
  flat-limits-bad scan-shift-tile scan-shift-top reset-xcheck stall-test stall-workload check-layout-tile \
  check-layout-top check-keepout-grid check-keepout-bad check-tile-1.1 check-tile-1.1-bad mutant-answers handoff \
  handoff-bad

.PHONY: signoff
signoff: tile top
	@passed=0; failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAILED $$check"; \
	  fi; \
	done; \
	echo "sign-off: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FLOORPLAN CHECK
# The placed design and the flow's settings against the floorplan and scan targets. The top also
# reads the tile's placement for the cell area of its blocks. A moved pin must make the check fail.
FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl
FLOORPLAN_BAD_DIR = $(BUILD)/floorplan_bad

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan: check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan-tile: $(BUILD)/dmod_tile/place/placed.def
	LEVEL=dmod_tile DEF=$< TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS= $(FLOORPLAN_CHECK)

check-floorplan-top: $(BUILD)/dmod_top/place/placed.def $(BUILD)/dmod_tile/place/placed.def
	LEVEL=dmod_top DEF=$< TILE_DEF=$(BUILD)/dmod_tile/place/placed.def TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" \
	  ADDITIONAL_LEFS="$(SRAM_LEF) $(TILE_VIEWS)/dmod_tile.lef" $(FLOORPLAN_CHECK)

check-floorplan-bad: $(BUILD)/dmod_tile/place/placed.def
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	DEF=$< OUT=$(FLOORPLAN_BAD_DIR)/moved_pin.def openroad -exit -no_init tests/cases/floorplan_bad/move_pin.tcl \
	  > $(FLOORPLAN_BAD_DIR)/move_pin.log 2>&1
	LEVEL=dmod_tile DEF=$(FLOORPLAN_BAD_DIR)/moved_pin.def TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS= \
	  $(FLOORPLAN_CHECK) > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; test $$? -eq 1
	grep -qF 'MISS pin w_dose_i[0] is on the east side, not west' $(FLOORPLAN_BAD_DIR)/check.log
	@echo "the floorplan check fails on a moved pin, as it must"

# LAYOUT CHECK
# The final DEFs against the same targets, with the SLVT share, the layers of wires, vias and pins, the
# keep-out on every layer and the supply over the blocks on top. The rules read the DEFs as they lie and
# name none of them as a prerequisite, so that they never start a layout stage.
LAYOUT_CHECK = ROUTED=1 $(FLOORPLAN_CHECK)
LAYOUT_BAD_DIR = $(BUILD)/layout_check

.PHONY: check-layout-tile check-layout-top check-layout-bad

check-layout-tile:
	LEVEL=dmod_tile DEF=$(TILE)/final/dmod_tile.def TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS= $(LAYOUT_CHECK)

check-layout-top:
	LEVEL=dmod_top DEF=$(TOP)/final/dmod_top.def TILE_DEF=$(TILE)/final/dmod_tile.def TECH_LEF="$(TECH_LEF)" \
	  SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(SRAM_LEF) $(TILE_VIEWS)/dmod_tile.lef" $(LAYOUT_CHECK)
	$(call keepout_check,$(TOP)/final/dmod_top.def,$(TOP)/final/keepout_spacing.rpt)

# KEEP-OUT SPACING
# Every shape of the top, cells and blocks included, against the keep-out with the spacing that the
# technology LEF gives against a wide shape on its layer. The chip's own metal may reach the keep-out's
# edge. The grid stage trims the supply to these distances, and check-keepout-grid reads its DEF as it
# lies.
keepout_check = openroad -python -exit scripts/keepout_spacing.py --def $(1) --report $(2) --keepout 45 45 \
  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_VIEWS)/dmod_tile.lef

.PHONY: check-keepout-grid check-keepout-bad
check-keepout-grid:
	$(call keepout_check,$(TOP)/pdn/pdn.def,$(TOP)/pdn/keepout_spacing.rpt)

# A copy of the grid stage's DEF with one more M8 VDD stripe, which ends 0.5 um from the keep-out, so
# the check must fail. The grid as pdngen draws it served until release 1.2, when its M8 straps ended
# 0.896 um from the keep-out. On release 1.3's wider outline they keep 1.104 um untrimmed, so the
# untrimmed grid no longer fails.
KEEPOUT_BAD_DIR := $(TOP)/pdn_bad

check-keepout-bad:
	@mkdir -p $(KEEPOUT_BAD_DIR)
	awk '/^DIEAREA/ { die_x = $$7 } /^SPECIALNETS/ { special = 1 } { print } \
	  special && !done && /NEW M8 2000 \+ SHAPE STRIPE/ { \
	    printf "       NEW M8 2000 + SHAPE STRIPE ( %d %d ) ( %d %d )\n", die_x - 60000, $$9, die_x - 45500, $$9; done = 1 } \
	  END { exit !done }' $(TOP)/pdn/pdn.def > $(KEEPOUT_BAD_DIR)/pdn.def
	$(call keepout_check,$(KEEPOUT_BAD_DIR)/pdn.def,$(KEEPOUT_BAD_DIR)/keepout_spacing.rpt) > $(KEEPOUT_BAD_DIR)/keepout.log 2>&1; \
	  test $$? -eq 1
	grep -q '^keep-out spacing: 1 misses$$' $(KEEPOUT_BAD_DIR)/keepout.log
	grep -m 1 -F 'MISS M8 VDD special wire at 0.500 um from the keep-out, under 1.000' $(KEEPOUT_BAD_DIR)/keepout.log
	@echo "the keep-out spacing check fails on a stripe 0.5 um from the keep-out, as it must"

# TILE OF RELEASE 1.1
# The tile's RTL and layout settings are release 1.1's, so its databases and views must come out bit for
# bit as in that release's run rel-2. The GDS is left out, since it holds the time it was written.
TILE_1_1_HASHES := runs/release_1_1_tile.sha256
TILE_1_1_FILES := $(foreach kind,def v spef,dmod_tile/final/dmod_tile.$(kind)) dmod_tile/abstract/dmod_tile.lef \
  $(foreach corner,$(CORNERS),dmod_tile/abstract/dmod_tile_$(corner).lib)

.PHONY: check-tile-1.1 check-tile-1.1-bad tile-1.1-hashes
check-tile-1.1:
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/$(TILE_1_1_HASHES)
	@echo "the tile's databases and views are those of release 1.1"

# The same hashes against the top's files, which must fail.
check-tile-1.1-bad:
	@mkdir -p $(LAYOUT_BAD_DIR)
	@sed 's|dmod_tile/final/dmod_tile\.|dmod_top/final/dmod_top.|' $(TILE_1_1_HASHES) \
	  | (cd $(BUILD) && sha256sum --strict -c -) > $(LAYOUT_BAD_DIR)/tile_1_1.log 2>&1; test $$? -ne 0
	grep -F 'dmod_top/final/dmod_top.def: FAILED' $(LAYOUT_BAD_DIR)/tile_1_1.log
	@echo "the hash check fails on files that are not release 1.1's tile, as it must"

tile-1.1-hashes:
	@test -n "$(RELEASE_BUILD)" || { echo "name the build of release 1.1: RELEASE_BUILD=folder"; exit 1; }
	@{ echo "# Written by make tile-1.1-hashes RELEASE_BUILD=$(RELEASE_BUILD), the build of release 1.1 (run rel-2)."; \
	  cd $(RELEASE_BUILD) && sha256sum $(TILE_1_1_FILES); } > $(TILE_1_1_HASHES)

# A copy of the routed tile with one M7 wire added to the net stall.
check-layout-bad:
	@mkdir -p $(LAYOUT_BAD_DIR)
	awk '/^NETS / { nets = 1 } nets && $$1 == "-" { net = $$2 } \
	  { print } net == "stall" && /\+ ROUTED/ && !done { print "      NEW M7 ( 51237 5000 ) ( 51237 9000 )"; done = 1 } \
	  END { exit !done }' $(TILE)/final/dmod_tile.def > $(LAYOUT_BAD_DIR)/m7_wire.def
	LEVEL=dmod_tile DEF=$(LAYOUT_BAD_DIR)/m7_wire.def TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS= \
	  $(LAYOUT_CHECK) > $(LAYOUT_BAD_DIR)/check.log 2>&1; test $$? -eq 1
	grep -qF 'MISS net stall has a wire or via on M7, above M6' $(LAYOUT_BAD_DIR)/check.log
	@echo "the layout check fails on a wire above M6, as it must"

# AREA RECORD
# The top's cells by unit, by the stage that added them and, for hold cells, by the class of path that
# they repair, from each stage's database as it lies.
AREA_STAGES := scan/scan place/placed scan_stitch/stitched cts/cts global_route/global_route detail_route/routed eco/eco

.PHONY: area-record
area-record:
	@mkdir -p $(TOP)/area
	@for stage in $(AREA_STAGES); do \
	  name=$$(dirname $$stage); \
	  test -s $(TOP)/$$stage.odb || { echo "no $(TOP)/$$stage.odb"; exit 1; }; \
	  DB=$(TOP)/$$stage.odb OUT=$(TOP)/area/$$name.tsv $(PNR_RUN) scripts/area_cells.tcl > $(TOP)/area/$$name.log 2>&1 \
	    || { tail -n 20 $(TOP)/area/$$name.log; exit 1; }; \
	done
	python3 scripts/area_record.py --cells $(TOP)/area --out $(TOP)/area/area.rpt --run "$(or $(AREA_RUN),this build)"

# BUMP MAP
# Prints the [power] sources of the top's sign-off configuration from its placed grid.
.PHONY: bump-sources
bump-sources: $(BUILD)/dmod_top/place/placed.def
	@DEF=$< TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(SRAM_LEF) $(TILE_VIEWS)/dmod_tile.lef" \
	  openroad -exit -no_init scripts/bump_sources.tcl | sed -n '/^# .* bumps$$/,$$p'

# LAYOUT PICTURE
# The routed top as committed in doc/: the tiles' cells, the SRAMs, the keep-out, the top's own cells and
# wiring on M3 to M7, with labels.
.PHONY: picture-top
picture-top: $(TOP)/final/dmod_top.gds
	$(PYTHON_EXE) scripts/layout_view.py --gds $< --width 900 --block dmod_tile --macro-lef $(SRAM_LEF) \
	  --keepout 45 45 --keepout-label "PLL keep-out" --spine-label spine \
	  $(foreach n,0 1 2 3 4 5 6 7,--label "u_tile_$(n)=tile $(n)") \
	  --label "u_edge_store/*/u_macro=edge-list SRAMs" --label "u_dose_buffer/*/u_macro=dose-buffer SRAMs" \
	  --label "u_feeder/*=feeder" --out doc/top_layout.png

# REFERENCE MODEL
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# TARGETS
tile: $(TILE_VIEWS)/dmod_tile.lef $(TILE)/final/dmod_tile.gds
top: $(TOP)/final/dmod_top.gds $(TOP_VIEWS)/dmod_top.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/dmod_top_$(corner).lib)
place-top: $(BUILD)/dmod_top/place/placed.odb
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/final/dmod_top.odb
gds-top: $(TOP)/final/dmod_top.gds
views-top: $(TOP_VIEWS)/dmod_top.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/dmod_top_$(corner).lib)
global-route-top: $(TOP)/global_route/global_route.odb
place-tile: $(BUILD)/dmod_tile/place/placed.odb
route-tile: $(TILE)/final/dmod_tile.odb
gds-tile: $(TILE)/final/dmod_tile.gds
equivalence-tile: $(BUILD)/dmod_tile/equivalence/pass
equivalence-top: $(BUILD)/dmod_top/equivalence/pass

# MUTANT ANSWERS
# The three survivors of release 1.0's whole sign-off runs, each answered by a proof that it changes no
# output, and each proof run once more on a control that must fail. Yosys compares the designs with
# every flop cut, and SymbiYosys proves the capture condition of iteration 1 under the row-end spacing.
MUTANT_DIR = $(BUILD)/tests/mutants

.PHONY: mutant-answers
mutant-answers:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	@start=$$(date +%s); \
	python3 tests/mutants/answers.py --out $(MUTANT_DIR); \
	status=$$?; \
	echo "mutant answers: $$(($$(date +%s) - start)) s, logs in $(MUTANT_DIR)"; \
	test $$status -eq 0

# CI
# Every check runs, whatever failed before it, and the run fails if any did.
CI_CHECKS := signoff-design-tile signoff-design-top model-test place-tile equivalence-tile early-tile early-top \
  check-floorplan-tile check-floorplan-bad reset-xcheck mutant-answers port-cases

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAILED $$check"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/dmod_tile $(BUILD)/dmod_top $(BUILD)/signoff_ci $(BUILD)/tests $(BUILD)/floorplan_bad

# HAND-OFF
# The views that chip integration receives, from the routed levels and their whole sign-off runs, with a
# manifest. The parasitics are those of each level's sign-off run. The SDC of each mode is a flattened
# copy of the project's. The views are then read together in a fresh timing session for each mode, which
# must link, annotate and constrain without a warning. Nothing here starts a layout stage or a sign-off run.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
TILE_COPIES := 0 1 2 3 4 5 6 7
HANDOFF_TIMER := sta -no_init -no_splash -threads 2 -exit
TOP_SIGNOFF := $(BUILD)/signoff/dmod_top_full
TILE_SIGNOFF := $(BUILD)/signoff/dmod_tile_full

# Sign-off names its corners SS, TT and FF, and the flow slow, typical and fast.
LIBS_SS := $(LIB_FILES_slow) $(SRAM_LIB)
LIBS_TT := $(LIB_FILES_typical) $(SRAM_LIB)
LIBS_FF := $(LIB_FILES_fast) $(SRAM_LIB)
HANDOFF_LIBS = LIBS_SS="$(LIBS_SS)$(1)" LIBS_TT="$(LIBS_TT)$(2)" LIBS_FF="$(LIBS_FF)$(3)"

HANDOFF_SOURCES := $(TOP)/final/dmod_top.gds $(TOP)/final/dmod_top.v $(TILE)/final/dmod_tile.v $(TOP_VIEWS)/dmod_top.lef \
  $(foreach corner,$(CORNERS),$(TOP_VIEWS)/dmod_top_$(corner).lib $(TILE_VIEWS)/dmod_tile_$(corner).lib) \
  $(foreach run,$(TOP_SIGNOFF) $(TILE_SIGNOFF),$(run).log $(run)/report.json $(foreach corner,SS TT FF,$(run)/parasitics/$(corner).spef))

.PHONY: handoff handoff-bad

handoff:
	@for source in $(HANDOFF_SOURCES); do \
	  test -s $$source || { echo "hand-off: missing $$source (the layout stage or sign-off run that makes it has not run)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/netlist $(HANDOFF)/sdc $(HANDOFF)/spef $(HANDOFF_WORK)

	@$(PYTHON_EXE) scripts/handoff.py netlist --top dmod_top --lef $(SC_LEF) --out $(HANDOFF)/netlist/dmod_top.v \
	  $(TILE)/final/dmod_tile.v $(TOP)/final/dmod_top.v
	@$(PYTHON_EXE) scripts/handoff.py netlist --top dmod_top --lef $(SC_LEF) --out $(HANDOFF_WORK)/dmod_top_alone.v \
	  $(TOP)/final/dmod_top.v > /dev/null

	@for mode in $(HANDOFF_MODES); do \
	  echo "flattening constraints/dmod_top.$$mode.sdc"; \
	  $(call HANDOFF_LIBS, $(TILE_VIEWS)/dmod_tile_slow.lib, $(TILE_VIEWS)/dmod_tile_typical.lib, $(TILE_VIEWS)/dmod_tile_fast.lib) \
	  NETLIST=$(HANDOFF_WORK)/dmod_top_alone.v DESIGN=dmod_top SDC_FILE=constraints/dmod_top.$$mode.sdc \
	  SPEF_SS=$(TOP_SIGNOFF)/parasitics/SS.spef SPEF_TT=$(TOP_SIGNOFF)/parasitics/TT.spef SPEF_FF=$(TOP_SIGNOFF)/parasitics/FF.spef \
	  OUT=$(HANDOFF)/sdc/dmod_top.$$mode.sdc OUT_EFFECTIVE=$(HANDOFF_WORK)/project.$$mode.sdc \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/flatten.$$mode.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/flatten.$$mode.log; exit 1; }; \
	  grep -h '^reference ' $(HANDOFF_WORK)/flatten.$$mode.log; \
	done

	@echo "joining the parasitics of the top and its tiles at each corner"
	@pids=; for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON_EXE) scripts/handoff.py spef --top $(TOP_SIGNOFF)/parasitics/$$corner.spef \
	    --block $(foreach n,$(TILE_COPIES),u_tile_$(n)=$(TILE_SIGNOFF)/parasitics/$$corner.spef) \
	    --out $(HANDOFF)/spef/dmod_top_$$corner.spef > $(HANDOFF_WORK)/spef.$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do tail -n 1 $(HANDOFF_WORK)/spef.$$corner.log; done; \
	test $$status -eq 0
	@$(PYTHON_EXE) scripts/handoff.py collect --out $(HANDOFF) \
	  --file gds/dmod_top.gds $(TOP)/final/dmod_top.gds "dmod_top GDS, tiles merged (stamp $$(cut -c1-12 $(TOP)/final/gds.stamp))" \
	  --file lef/dmod_top.lef $(TOP_VIEWS)/dmod_top.lef "dmod_top views (stamp $$(cut -c1-12 $(TOP_VIEWS)/stamp))" \
	  $(foreach corner,$(CORNERS),--file lib/dmod_top_$(corner).lib $(TOP_VIEWS)/dmod_top_$(corner).lib \
	    "dmod_top views at $(corner) (stamp $$(cut -c1-12 $(TOP_VIEWS)/stamp))") \
	  --signoff dmod_top $(TOP_SIGNOFF) $(TOP_SIGNOFF).log --signoff dmod_tile $(TILE_SIGNOFF) $(TILE_SIGNOFF).log \
	  --generated netlist/dmod_top.v "scripts/handoff.py from the final netlists (stamps dmod_tile $$(cut -c1-12 $(TILE)/final/stamp), dmod_top $$(cut -c1-12 $(TOP)/final/stamp))" \
	  $(foreach mode,$(HANDOFF_MODES),--generated sdc/dmod_top.$(mode).sdc "scripts/handoff_sdc.tcl from constraints/dmod_top.$(mode).sdc") \
	  $(foreach corner,$(HANDOFF_CORNERS),--generated spef/dmod_top_$(corner).spef \
	    "scripts/handoff.py spef: the whole design at $(corner), from the sign-off runs' extractions of dmod_top and dmod_tile")

	@$(PYTHON_EXE) scripts/handoff.py lef-keepout --lef $(HANDOFF)/lef/dmod_top.lef --keepout 45 45

	@for mode in $(HANDOFF_MODES); do \
	  echo "timing sessions on the hand-off views, mode $$mode: all corners together and each alone"; \
	  pids=; $(call HANDOFF_LIBS) HANDOFF=$(HANDOFF) DESIGN=dmod_top MODE=$$mode EFFECTIVE=$(HANDOFF_WORK)/copy.$$mode.sdc \
	  $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_WORK)/check.$$mode.log 2>&1 & pids="$$pids $$!"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call HANDOFF_LIBS) CORNERS=$$corner HANDOFF=$(HANDOFF) DESIGN=dmod_top MODE=$$mode \
	    EFFECTIVE=$(HANDOFF_WORK)/copy.$$mode.$$corner.sdc \
	    $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_WORK)/check.$$mode.$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  test $$status -eq 0 || { echo "hand-off: a timing session of mode $$mode stopped"; \
	    tail -n 5 $(HANDOFF_WORK)/check.$$mode*.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/handoff.py verify --log $(HANDOFF_WORK)/check.$$mode.log --mode $$mode --block dmod_tile=8 \
	    --macros 8 --project $(HANDOFF_WORK)/project.$$mode.sdc --copy $(HANDOFF_WORK)/copy.$$mode.sdc \
	    --one $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/check.$$mode.$(corner).log) \
	    --signoff dmod_top=$(TOP_SIGNOFF)/report.json dmod_tile=$(TILE_SIGNOFF)/report.json || exit 1; \
	done
	@$(PYTHON_EXE) scripts/handoff.py provenance $(TOP_SIGNOFF) $(TILE_SIGNOFF)

# A netlist without the tile's module and the functional SDC with one more constraint on a port that the
# top does not have; the views as they are, read with the slow Liberty at the fast corner; and the
# abstract with one obstruction grown into the keep-out. The check must fail on each: the first two as
# views that do not link or constrain, the third as a session of all corners that disagrees with the
# one-corner sessions and with sign-off at the fast corner.
HANDOFF_VERIFY_FUNC = --mode func --block dmod_tile=8 --macros 8 --project $(HANDOFF_WORK)/project.func.sdc \
  --one $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/check.func.$(corner).log) \
  --signoff dmod_top=$(TOP_SIGNOFF)/report.json dmod_tile=$(TILE_SIGNOFF)/report.json

handoff-bad:
	@test -d $(HANDOFF)/spef -a -f $(HANDOFF_WORK)/check.func.FF.log || { echo "hand-off bad: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad/netlist $(HANDOFF_WORK)/bad/sdc
	@ln -s $(abspath $(HANDOFF))/spef $(HANDOFF_WORK)/bad/spef
	@awk '/^module dmod_tile /{ skip = 1 } !skip { print } /^endmodule/{ skip = 0 }' $(HANDOFF)/netlist/dmod_top.v \
	  > $(HANDOFF_WORK)/bad/netlist/dmod_top.v
	@{ cat $(HANDOFF)/sdc/dmod_top.func.sdc; echo 'set_false_path -from [get_ports scan_enable]'; } \
	  > $(HANDOFF_WORK)/bad/sdc/dmod_top.func.sdc
	@echo "timing sessions on a netlist without the tile, and on the views with the slow Liberty at the fast corner"
	@$(call HANDOFF_LIBS) HANDOFF=$(HANDOFF_WORK)/bad DESIGN=dmod_top MODE=func EFFECTIVE=$(HANDOFF_WORK)/bad/copy.func.sdc \
	  $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_WORK)/bad/check.func.log 2>&1 & pid=$$!; \
	LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_SS)" HANDOFF=$(HANDOFF) DESIGN=dmod_top MODE=func \
	  EFFECTIVE=$(HANDOFF_WORK)/bad/copy.swapped.sdc \
	  $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_WORK)/bad/check.swapped.log 2>&1; \
	wait $$pid; true
	@$(PYTHON_EXE) scripts/handoff.py verify --log $(HANDOFF_WORK)/bad/check.func.log --copy $(HANDOFF_WORK)/bad/copy.func.sdc \
	  $(HANDOFF_VERIFY_FUNC) > $(HANDOFF_WORK)/bad/verify.log 2>&1; \
	status=$$?; grep '^FAIL' $(HANDOFF_WORK)/bad/verify.log; test $$status -eq 1
	@grep -q '^FAIL .*dmod_tile' $(HANDOFF_WORK)/bad/verify.log
	@grep -q '^FAIL .*unresolved or unmatched.*scan_enable' $(HANDOFF_WORK)/bad/verify.log
	@$(PYTHON_EXE) scripts/handoff.py verify --log $(HANDOFF_WORK)/bad/check.swapped.log --copy $(HANDOFF_WORK)/bad/copy.swapped.sdc \
	  $(HANDOFF_VERIFY_FUNC) > $(HANDOFF_WORK)/bad/verify.swapped.log 2>&1; \
	status=$$?; grep '^slack\|^FAIL' $(HANDOFF_WORK)/bad/verify.swapped.log; test $$status -eq 1
	@grep -q '^FAIL .* at FF: .* alone, more than' $(HANDOFF_WORK)/bad/verify.swapped.log
	@grep -q "^FAIL .* at FF: .* against sign-off's" $(HANDOFF_WORK)/bad/verify.swapped.log
	@sed 's/RECT  \([0-9.]*\) 0 \([0-9.]*\) 188.712 ;/RECT  \1 0 \2 190 ;/' $(HANDOFF)/lef/dmod_top.lef \
	  > $(HANDOFF_WORK)/bad/dmod_top.lef
	@! cmp -s $(HANDOFF)/lef/dmod_top.lef $(HANDOFF_WORK)/bad/dmod_top.lef || { echo "hand-off bad: no obstruction moved"; exit 1; }
	@$(PYTHON_EXE) scripts/handoff.py lef-keepout --lef $(HANDOFF_WORK)/bad/dmod_top.lef --keepout 45 45 \
	  > $(HANDOFF_WORK)/bad/lef.log 2>&1; test $$? -eq 1
	@grep -m 1 '^FAIL .*M1 rectangle [0-9.]* 0 [0-9.]* 190 reaches into the keep-out' $(HANDOFF_WORK)/bad/lef.log
	@echo "the hand-off check fails on a netlist without the tile, on an SDC naming a missing port, on the slow"
	@echo "Liberty at the fast corner and on an abstract whose obstruction reaches into the keep-out, as it must"

# The three readings of the hand-off's parasitics that the run record Release 1.1 compares, each in one
# session of all three corners in the functional mode (tests/handoff/reading.tcl). A study for the
# record of the hand-off's timing, outside make signoff.
# Clock arrivals at SS of the reference registers that the hand-off SDCs and the top's sign-off run name,
# in the hand-off's flat session and in a session of the top alone with the tile's views and the top's
# sign-off parasitics, as the top's sign-off run times it.
.PHONY: handoff-arrivals
handoff-arrivals:
	@test -f $(HANDOFF)/spef/dmod_top_SS.spef -a -f $(TOP_SIGNOFF)/parasitics/SS.spef \
	  || { echo "handoff arrivals: run make signoff-top and make handoff first"; exit 1; }
	@pids=; for mode in func shift; do \
	  $(call HANDOFF_LIBS) SESSION=flat CORNER=SS MODE=$$mode HANDOFF=$(HANDOFF) NETLIST=$(HANDOFF)/netlist/dmod_top.v \
	    SPEF=$(HANDOFF)/spef/dmod_top_SS.spef AUDIT_SDC=$(TOP_SIGNOFF)/timing/$$mode/SS/audit.sdc \
	    $(HANDOFF_TIMER) tests/handoff/arrivals.tcl \
	    > $(HANDOFF_WORK)/arrivals.flat.$$mode.log 2>&1 & pids="$$pids $$!"; \
	  $(call HANDOFF_LIBS, $(TILE_VIEWS)/dmod_tile_slow.lib) SESSION=top CORNER=SS MODE=$$mode HANDOFF=$(HANDOFF) \
	    NETLIST=$(TOP)/final/dmod_top.v SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef AUDIT_SDC=$(TOP_SIGNOFF)/timing/$$mode/SS/audit.sdc \
	    $(HANDOFF_TIMER) tests/handoff/arrivals.tcl \
	    > $(HANDOFF_WORK)/arrivals.top.$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^ARRIVAL' $(HANDOFF_WORK)/arrivals.*.log; test $$status -eq 0

.PHONY: handoff-reading
handoff-reading:
	@test -f $(HANDOFF)/spef/dmod_top_SS.spef || { echo "handoff reading: run make handoff first"; exit 1; }
	@pids=; for reading in name_path corner_path joined; do \
	  $(call HANDOFF_LIBS) READING=$$reading HANDOFF=$(HANDOFF) MODE=func TOP_RUN=$(TOP_SIGNOFF) TILE_RUN=$(TILE_SIGNOFF) \
	  $(HANDOFF_TIMER) tests/handoff/reading.tcl > $(HANDOFF_WORK)/reading.$$reading.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^READING' $(HANDOFF_WORK)/reading.*.log; test $$status -eq 0
