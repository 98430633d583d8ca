# The feeder alone, each module kept, on the top's slow libraries and the core clock, for the feeder's
# unit table.
set stage_dir $::env(RESULTS_DIR)
read_liberty {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(SC_LEF)
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(NUM_CORES)
set_flatten_separator /
# The feeder's division queue of 60 entries holds 5,280 bits, over the default memory limit.
set_memory_limit 6144
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all
read_rtl -top dmod_feeder {*}$::env(SYNTH_FILES)
create_clock -name clk_core -period 941 [get_ports clk]

synthesize
report_cell_usage > $stage_dir/cells.rpt
report_design_area > $stage_dir/area.rpt
