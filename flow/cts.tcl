set input_db scan_stitch/stitched.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set stage_dir $results/cts

# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each listed macro clock pin is held aside with the nearest register on its net.
set held_pins {}
if {[info exists register_tree_macro_pins]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach pin $register_tree_macro_pins {
      lassign [split $pin /] master_name pin_name
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set term [$inst findITerm $pin_name]
      set net [$term getNet]
      lassign [$term getAvgXY] found x y
      set nearest {}
      foreach sink [$net getITerms] {
        set register [[$sink getInst] getMaster]
        if {[$register isBlock] || [string match ICG* [$register getName]] || [[$sink getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $sink]
        }
      }
      if {$nearest eq ""} {
        error "no register shares the clock of [$inst getName]/$pin_name"
      }
      lappend held_pins [list $term [lindex $nearest 1]]
      $term disconnect
    }
  }
}

# The tool's own options for the tree, such as a bound on skew, come from the make include.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# A macro's clock pin loads a leaf net as much as a few dozen registers and slowed its edges past the
# clock slew limit (run signoff-5), so each gets a buffer of its own beside the pin.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pair $held_pins {
  lassign $pair term sink
  $term connect [$sink getNet]
  puts "[$term getName] joins [[$sink getNet] getName]"
  if {[info exists macro_clock_buffer]} {
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$term getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_clock -net_name macro_clock
  }
}

# SCAN ORDER
if {[info exists scan_order_on_leaves] && $scan_order_on_leaves} {
  source [file dirname [info script]]/scan_order.tcl
}

estimate_parasitics -placement
read_port_budgets
write_figures $stage_dir/before_repair.rpt

# TIMING REPAIR
repair_nets
repair_setup_and_hold cts
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
write_reports $stage_dir

# RESULTS
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
