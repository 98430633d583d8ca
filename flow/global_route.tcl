set input_db cts/cts.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set stage_dir $results/global_route

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_budgets
write_figures $stage_dir/before_repair.rpt

# TIMING REPAIR
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
repair_nets
repair_setup_and_hold global_route
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# REPORTS
write_reports $stage_dir

# A level with blocks leaves its netlist and the estimate of its wires, so that it can be timed flat
# with the routed blocks.
if {[info exists flat_blocks]} {
  estimate_parasitics -global_routing -spef_file $stage_dir/$design.spef
  write_verilog $stage_dir/$design.v
}

# RESULTS
write_db $stage_dir/global_route.odb
write_def $stage_dir/global_route.def
