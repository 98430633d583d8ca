set input_db global_route/global_route.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set stage_dir $results/detail_route

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set violations [violation_count $stage_dir/drc.rpt]

# ANTENNAS
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# RESULTS
write_db $stage_dir/routed.odb
write_def $stage_dir/routed.def
set counts [open $stage_dir/counts.rpt w]
puts $counts "drc_violations $violations"
puts $counts "antenna_violations $antennas"
close $counts
if {$violations || $antennas} {
  error "routing leaves $violations violations and $antennas antenna violations"
}
