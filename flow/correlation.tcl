set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set stage_dir $results/correlation
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/$design.tcl

# LIBRARIES
# One corner a session, as in sign-off, so that the port budgets take the reference register of this
# corner alone.
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set layout_dir $::env(CORRELATION_LAYOUT_DIR)
read_db $layout_dir/$design.odb

# PARASITICS
# The routed database is timed twice, once with the layout's own extraction and once with the
# sign-off extraction of the same DEF. The constraints are read after the parasitics, because their
# port budgets measure the built tree.
set parasitics [dict create layout $layout_dir/$design.spef signoff $::env(SIGNOFF_SPEF)]
set parasitics_name $::env(CORRELATION_PARASITICS)
read_spef [dict get $parasitics $parasitics_name]

set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every endpoint's worst hold and setup slack, in ps, one a line.
set prefix $stage_dir/${corner}_$parasitics_name
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2 \
  > ${prefix}_hold.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2 \
  > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 > ${prefix}_hold_paths.rpt
set out [open ${prefix}_figures.rpt w]
puts $out [format "hold_wns_ps %.2f" [sta::worst_slack -min]]
puts $out [format "setup_wns_ps %.2f" [sta::worst_slack -max]]
close $out
