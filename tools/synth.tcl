set design $::env(DESIGN_NAME)
set stage_dir $::env(RESULTS_DIR)/synth

# LIBRARIES
# The first library sets the units, so the kit's cells come before the macros' views.
read_liberty {*}$::env(LIB_FILES)
foreach view $::env(ADDITIONAL_LIBS) {
  read_liberty $view
}
read_lef $::env(TECH_LEF)
read_lef {*}$::env(SC_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set_thread_count $::env(NUM_CORES)
set_flatten_separator /
# The feeder's division queue of 60 entries holds 5,280 bits, over the default memory limit.
set_memory_limit 6144
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $design {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# SYNTHESIS
file delete -force $stage_dir/stages
synthesize -stages $stage_dir/stages
write_netlist $stage_dir/netlist.v

# REPORTS
report_results > $stage_dir/results.rpt
report_estimate > $stage_dir/estimate.rpt
report_cell_usage > $stage_dir/cells.rpt

set cells [get_cells *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set registers [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set boxes [get_cells -filter "ref_name !~ *_ASAP7_75t_*"]
set count [open $stage_dir/count.rpt w]
puts $count "level $design"
puts $count "cells [expr {[llength $cells] - [llength $boxes]}]"
puts $count "registers [llength $registers]"
puts $count "macros [llength $boxes]"
puts $count "slvt_cells [llength $slvt]"
puts $count [format "slvt_share_pct %.1f" [expr {100.0 * [llength $slvt] / max(1, [llength $cells] - [llength $boxes])}]]
close $count
report_design_area >> $stage_dir/count.rpt
