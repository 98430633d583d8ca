set input_db eco/eco.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set stage_dir $results/final

# FILL
filler_placement $fill_cells
global_connect
check_placement

# RESULTS
# The database and the DEF are written ahead of the extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# EXTRACTION
# The kit has one set of rules, so both corners read the same parasitics, each by its own read_spef.
extract_routed
write_spef $stage_dir/$design.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $stage_dir/$design.spef
}
read_port_budgets

# REPORTS
write_reports $stage_dir
