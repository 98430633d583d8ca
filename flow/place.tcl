set input_db pdn/pdn.odb
source [file dirname [info script]]/load.tcl
set stage_dir $results/place

set block [ord::get_db_block]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc area_of {inst} {
  set box [$inst getBBox]
  expr {[microns [$box getDX]] * [microns [$box getDY]]}
}

# PLACEMENT GUIDES
# A flat netlist names its registers but not its gates. A unit named in a guide goes into the guide's
# region with its registers and the gates that feed them.
# The regions hold global placement only and are removed before the cells are legalized, because
# buffers added later would belong to no region and be pushed out of it.
set guide_regions {}
if {[info exists placement_guides]} {
  set unit_of [dict create]
  set found [dict create]
  set unassigned {}
  foreach inst [$block getInsts] {
    if {[$inst isPhysicalOnly]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    regsub {[/.$].*$} $name {} head
    if {[string match _* $head]} {
      lappend unassigned $inst
      continue
    }
    dict set unit_of $inst free
    dict for {guide units} $placement_guides {
      if {$head in $units} {
        dict set unit_of $inst $guide
      }
    }
  }

  set tile_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "dmod_tile" ? [$inst getBBox] : [continue]} }]
  set tiles_llx [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]
  set tiles_urx [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box xMax }]]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
  set core [$block getCoreArea]
  set keepout_lly [$core yMax]
  if {[info exists keepout_size]} {
    set keepout_lly [expr {round(([microns [[$block getDieArea] yMax]] - [lindex $keepout_size 1]) * $dbu)}]
  }

  # The columns' regions are the whole height beside the tiles, below the keep-out in the east. A
  # guide that names blocks gets the stretch of spine between them, narrowed so that cells of no
  # region keep room in the spine, and a gap guide the stretch between two such guides.
  set guide_boxes [dict create \
    west [list [$core xMin] [$core yMin] [expr {$tiles_llx - $halo_x}] [$core yMax]] \
    east [list [expr {$tiles_urx + $halo_x}] [$core yMin] [$core xMax] $keepout_lly]]

  dict for {guide units} $placement_guides {
    set boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] && [$inst getName] in $units ? [$inst getBBox] : [continue]} }]
    if {[llength $boxes] == 2} {
      lassign [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes] south north
      set margin [expr {round($spine_guide_margin * $dbu)}]
      dict set guide_boxes $guide [list [expr {[$south xMin] + $margin}] [$south yMax] [expr {[$south xMax] - $margin}] [$north yMin]]
    }
  }
  if {[info exists placement_guide_gaps]} {
    dict for {guide sides} $placement_guide_gaps {
      lassign [dict get $guide_boxes [lindex $sides 0]] west_llx west_lly west_urx west_ury
      lassign [dict get $guide_boxes [lindex $sides 1]] east_llx
      dict set guide_boxes $guide [list $west_urx $west_lly $east_llx $west_ury]
    }
  }

  set port_region [dict create]
  foreach port [$block getBTerms] {
    lassign [$port getFirstPinLocation] placed x
    set region [expr {$x < $tiles_llx ? "west" : $x > $tiles_urx ? "east" : "free"}]
    dict for {guide box} $guide_boxes {
      if {$region eq "free" && $x >= [lindex $box 0] && $x <= [lindex $box 2]} {
        set region $guide
      }
    }
    dict set port_region $port $region
  }

  # A gate goes into the region of the registers that its logic cone feeds, over nets of low fanout.
  # Where that cone reaches two regions or none, it goes with the registers that feed it, over nets of
  # any fanout, and into no region where those lie in two as well. A port counts with the region
  # beside it.
  proc cone_regions {inst direction} {
    global unit_of cone_of port_region
    if {[dict exists $unit_of $inst]} {
      return [list [dict get $unit_of $inst]]
    }
    if {[dict exists $cone_of $direction $inst]} {
      return [dict get $cone_of $direction $inst]
    }
    dict set cone_of $direction $inst {}
    set regions {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      set outward [expr {$direction eq "fanout"}]
      if {($outward ? ![$term isOutputSignal] : ![$term isInputSignal]) || $net eq "NULL"
          || [$net getSigType] ne "SIGNAL" || ($outward && [$net getITermCount] > 32)} {
        continue
      }
      foreach port [$net getBTerms] {
        lappend regions [dict get $port_region $port]
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [expr {$outward ? [$other isInputSignal] : [$other isOutputSignal]}]} {
          lappend regions {*}[cone_regions [$other getInst] $direction]
        }
      }
    }
    set regions [lsort -unique $regions]
    dict set cone_of $direction $inst $regions
    return $regions
  }

  set cone_of [dict create fanout {} fanin {}]
  set left {}
  foreach inst $unassigned {
    set regions [lsearch -all -inline -not [cone_regions $inst fanout] free]
    if {[llength $regions] != 1} {
      set regions [lsearch -all -inline -not [cone_regions $inst fanin] free]
    }
    if {[llength $regions] == 1} {
      dict set found $inst [lindex $regions 0]
    } elseif {[llength $regions] > 1 || [llength [dict get $cone_of fanout $inst]]} {
      dict set found $inst free
    } else {
      lappend left $inst
    }
  }
  set unit_of [dict merge $unit_of $found]
  set unassigned {}
  foreach inst $left {
    set votes [dict create]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 32} {
        foreach other [$net getITerms] {
          if {[dict exists $unit_of [$other getInst]]} {
            dict incr votes [dict get $unit_of [$other getInst]]
          }
        }
      }
    }
    if {[dict size $votes]} {
      dict set unit_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend unassigned $inst
    }
  }

  set guide_report [open $stage_dir/guides.rpt w]
  foreach guide [dict keys $placement_guides] {
    set members [lmap {inst unit} $unit_of { expr {$unit eq $guide && ![[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set region [odb::dbRegion_create $block $guide]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $guide_boxes $guide]
    set group [odb::dbGroup_create $region $guide]
    foreach inst $members {
      $group addInst $inst
    }
    lappend guide_regions $region $group
    puts $guide_report "$guide [llength $members] cells in [lmap value [dict get $guide_boxes $guide] { microns $value }]"
  }
  puts $guide_report "free [llength [lmap {inst unit} $unit_of { expr {$unit eq "free" ? $inst : [continue]} }]] cells"
  puts $guide_report "unassigned [llength $unassigned] cells"
  close $guide_report
  set unit_report [open $stage_dir/guide_units.txt w]
  dict for {inst unit} $unit_of {
    set cones [lmap direction {fanout fanin} { expr {[dict exists $cone_of $direction $inst] ? [dict get $cone_of $direction $inst] : "-"} }]
    puts $unit_report "[$inst getName] $unit [join $cones { / }]"
  }
  close $unit_report
}

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
# Buffers that timing-driven placement adds would join no region and land wherever room is left, so
# with regions it weights nets by timing but leaves the netlist alone.
set resize_options {}
if {[llength $guide_regions]} {
  set resize_options {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -routability_driven -density $place_density {*}$resize_options

foreach {region group} $guide_regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Slew, capacitance and fanout are repaired at once, so that long wires are timed as buffered.
estimate_parasitics -placement
repair_nets
global_connect
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $stage_dir/timing.rpt
set timing [open $stage_dir/slack.rpt w]
puts $timing "corner SS"
puts $timing [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $timing [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $timing

# CELLS AND UTILIZATION
# The plan counts the cell area of this level and of its blocks, over the core less the keep-out.
# The sign-off figure counts each block at its full outline.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_area 0.0
if {[info exists keepout_size]} {
  set keepout_area [expr {[lindex $keepout_size 0] * [lindex $keepout_size 1]}]
}
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set block_outline_area 0.0
set block_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq "dmod_tile"} {
      set block_outline_area [expr {$block_outline_area + [area_of $inst]}]
      set block_cell_area [expr {$block_cell_area + $::env(BLOCK_CELL_AREA)}]
    } else {
      set sram_area [expr {$sram_area + [area_of $inst]}]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set plan_pct [expr {100 * ($cell_area + $block_cell_area + $sram_area) / ($core_area - $keepout_area)}]
set signoff_pct [expr {100 * ($cell_area + $tap_area + $sram_area + $block_outline_area) / $core_area}]
set usage [open $stage_dir/utilization.rpt w]
puts $usage "level $design"
puts $usage "cells $cells"
puts $usage [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $usage [format "cell_area_um2 %.1f" $cell_area]
puts $usage [format "tap_area_um2 %.1f" $tap_area]
puts $usage [format "sram_area_um2 %.1f" $sram_area]
puts $usage [format "block_cell_area_um2 %.1f" $block_cell_area]
puts $usage [format "block_outline_area_um2 %.1f" $block_outline_area]
puts $usage [format "core_area_um2 %.1f" $core_area]
puts $usage [format "keepout_area_um2 %.1f" $keepout_area]
puts $usage [format "plan_utilization_pct %.1f" $plan_pct]
puts $usage [format "signoff_utilization_pct %.1f" $signoff_pct]
close $usage

# CHECKS
# The stage fails on an unconstrained endpoint, an illegal macro or a cell without supply. Names of the
# constraints that match nothing have stopped it already, as it read them.
set faults {}

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set checks [open $stage_dir/checks.rpt w]
puts $checks $setup_log
if {[string trim $setup_log] ne ""} {
  lappend faults "constraints: see checks.rpt"
}

# Boxes that share more than an edge.
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {[overlap $box [$blockage getBBox]]} {
      lappend faults "macro $name lies in a blockage"
    }
  }
}

set unsupplied 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unsupplied
      puts $checks "no supply: [$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {$unsupplied} {
  lappend faults "$unsupplied supply pins without a net"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning -error_file $stage_dir/grid_$net.rpt } message]} {
    lappend faults "grid $net: $message"
  }
}

foreach fault $faults {
  puts $checks "FAULT $fault"
}
close $checks

# RESULTS
write_db $stage_dir/placed.odb
write_def $stage_dir/placed.def
write_verilog $stage_dir/placed.v

if {[llength $faults]} {
  error "placement checks failed: [join $faults {; }]"
}
