set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set source_dir $results/$::env(FLAT_STAGE)
set stage_dir $results/flat_timing
set block_dir $::env(FLAT_BLOCK_DIR)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/$design.tcl

# LIBRARIES
# One corner a session, because with several loaded a pin's arrival is the worst over all of them. The
# blocks enter as their routed netlists, so their timing views are not read.
foreach lib [concat $::env(LIB_FILES) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
foreach block $flat_blocks {
  read_verilog $block_dir/$block.v
}
read_verilog $source_dir/$design.v
link_design $design

# PARASITICS
# The level's own wires and every block copy come from their extraction. They are read ahead of the
# constraints, whose port budgets measure the built tree. FLAT_BLOCK_SPEF = 0 leaves the copies out,
# only to show that the check below stops.
read_spef $source_dir/$design.spef
set copies 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $flat_blocks && $::env(FLAT_BLOCK_SPEF) != 0} {
    read_spef -path [get_full_name $cell] $block_dir/[get_property $cell ref_name].spef
    incr copies
  }
}
puts "block copies with parasitics: $copies"
# Every driver with a load must carry parasitics, or the figures would time a copy's wires as ideal.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> \
        unannotated listed partial]} {
  error "unreadable parasitic annotation report"
}
set loaded 0
foreach name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
puts "parasitics: $unannotated drivers unannotated, $loaded of them with a load; $partial partially annotated"
if {$loaded || $partial} {
  error "$loaded drivers with a load have no parasitics and $partial have them only in part"
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SLACK
set figures [open $stage_dir/flat_figures_$corner.rpt w]
puts $figures "unannotated_drivers $unannotated"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
# The tiles' own registers apart, against the margin that the tile keeps for its copies.
set tile_endpoints [lmap pin [all_registers -data_pins] { expr {[string match u_tile_* [get_full_name $pin]] ? $pin : [continue]} }]
if {![llength $tile_endpoints]} {
  error "no register of a tile copy in the flat netlist"
}
with_output_to_variable tile_hold { report_checks -path_delay min -to $tile_endpoints -format full_clock_expanded -digits 1 }
if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $tile_hold -> tile_hold_wns]} {
  error "no hold path to a tile register"
}
puts $figures [format "tile_hold_wns_ps %.1f" $tile_hold_wns]
set report [open $stage_dir/flat_tile_hold_$corner.rpt w]
puts $report $tile_hold
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/flat_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/flat_hold_$corner.rpt

# CLOCK ARRIVAL
# The skew target counts the registers of the top and of every tile, so the spread is read at their
# clock pins, without derates, as the middle of the early and the late arrival. Clock gates and SRAMs
# are left out. The tiles' registers, the spine taps and the rest of the top are also given apart.
unset_timing_derate
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk_core] {
  if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[string match u_tile_* $name] ? "tile" : [string match g_tile* $name] ? "tap" : "top"}]
  dict lappend groups $group [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set all {}
foreach group {tile tap top} {
  set arrivals [lsort -real [dict get $groups $group]]
  lappend all {*}$arrivals
  puts $figures [format "arrival_%s_ps %.1f %.1f" $group [lindex $arrivals 0] [lindex $arrivals end]]
}
set all [lsort -real $all]
puts $figures [format "registers %d" [llength $all]]
puts $figures [format "skew_ps %.1f" [expr {[lindex $all end] - [lindex $all 0]}]]
close $figures
