set input_db detail_route/routed.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set stage_dir $results/eco
set block [ord::get_db_block]

# EXTRACTION
extract_routed
write_spef $stage_dir/before.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $stage_dir/before.spef
}
read_port_budgets
write_figures $stage_dir/before.rpt

# The routed database passes unchanged when it meets setup and the hold margin at every corner.
proc worst_slack_ps {kind} {
  set worst {}
  foreach corner $::env(REPAIR_CORNERS) {
    lappend worst [sta::worst_slack $kind -corner $corner]
  }
  tcl::mathfunc::min {*}$worst
}
set setup_before [worst_slack_ps -max]
set hold_before [worst_slack_ps -min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set changed 0
if {$setup_before < 0 || $hold_before < $hold_margin} {
  set changed 1
}

if {$changed} {
  # REPAIR
  # New and resized cells move; every other cell stays where the router left it.
  set before_names {}
  foreach inst [$block getInsts] {
    dict set before_names [$inst getName] [[$inst getMaster] getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  repair_nets
  repair_setup_and_hold eco
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_names $name] || [dict get $before_names $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_connect

  # Nets whose pins were added or moved lose their wires, so that the router draws them again.
  set touched {}
  foreach inst $moved {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $moved] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

  # ROUTE
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [violation_count $stage_dir/drc.rpt]
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  if {$violations || $antennas} {
    error "the ECO's route leaves $violations violations and $antennas antenna violations"
  }
}

# RESULTS
write_db $stage_dir/eco.odb
set counts [open $stage_dir/eco.rpt w]
puts $counts "changed $changed"
puts $counts [format "setup_before_ps %.1f" $setup_before]
puts $counts [format "hold_before_ps %.1f" $hold_before]
close $counts
