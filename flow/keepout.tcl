set input_db final/$::env(DESIGN_NAME).odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
set stage_dir $results/keepout
file mkdir $stage_dir
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# RULES
# The chip may draw wide metal up to the keep-out's edge. Every shape of the block keeps the spacing
# that the technology LEF gives against a wide shape on its layer: the widest entry of a routing
# layer's table at the longest parallel run, and the default spacing of a cut layer.
# The router's database gives a cut layer's spacing table no reader, so its default comes from the
# technology LEF's text.
proc cut_table_defaults {path} {
  set lef [open $path]
  set text [read $lef]
  close $lef
  set defaults {}
  foreach {- name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1\n} $text] {
    if {[regexp {SPACINGTABLE\s+DEFAULT\s+([0-9.]+)} $body - spacing]} {
      dict set defaults $name $spacing
    }
  }
  return $defaults
}
set cut_defaults [cut_table_defaults $::env(TECH_LEF)]

proc rule_distance {layer} {
  set spacing [$layer getSpacing]
  if {[$layer getType] eq "ROUTING"} {
    if {[$layer hasV55SpacingRules]} {
      set spacing [expr {max($spacing, [$layer findV55Spacing 1000000000 1000000000])}]
    }
  } elseif {[dict exists $::cut_defaults [$layer getName]]} {
    set default [expr {round([dict get $::cut_defaults [$layer getName]] * [[$layer getTech] getDbUnitsPerMicron])}]
    set spacing [expr {max($spacing, $default)}]
  }
  if {$spacing <= 0} {
    error "layer [$layer getName] has no spacing in the technology LEF"
  }
  return $spacing
}

set rules {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set rules [$layer getName] [rule_distance $layer]
  }
}
puts "spacing from the keep-out: [join [lmap {name spacing} $rules {format %s=%.3f $name [expr {$spacing / double($dbu)}]}] {, }]"

# KEEP-OUT
set die [$block getDieArea]
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {[$die xMax] - round($keepout_width * $dbu)}] [expr {[$die yMax] - round($keepout_height * $dbu)}] \
  [$die xMax] [$die yMax]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc microns {x y} {
  format "(%.3f %.3f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {x0 y0 x1 y1} {
  lassign $::keepout kx0 ky0 kx1 ky1
  set dx [expr {max($kx0 - $x1, $x0 - $kx1, 0)}]
  set dy [expr {max($ky0 - $y1, $y0 - $ky1, 0)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc too_close {layer x0 y0 x1 y1} {
  expr {[distance $x0 $y0 $x1 $y1] < [dict get $::rules [$layer getName]]}
}

# The shapes of a via placed at x y, as layer and box.
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

proc via_too_close {via x y} {
  foreach shape [via_shapes $via $x $y] {
    if {[too_close {*}$shape]} {
      return 1
    }
  }
  return 0
}

# CELLS BEFORE
# The ECO changes metal only, so every instance must keep its master, place and orientation.
proc cell_list {block} {
  lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
}
set cells_before [cell_list $block]

# SUPPLY SHAPES
# A strap that runs towards the keep-out ends the rule's distance short of it. A via that comes too
# close loses cut columns (or rows) on the side of the keep-out, about its own centre, until every
# layer of it keeps its distance; a via that keeps no cut is removed.
set trimmed 0
set narrowed 0
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set type [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        lassign [$sbox getViaXY] x y
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
          if {[via_too_close $via $x $y]} {
            error "technology via [$via getName] at [microns $x $y] lies too close to the keep-out"
          }
          continue
        }
        if {![via_too_close $via $x $y]} {
          continue
        }
        # Each cut column (or row) taken off narrows every layer of the via by one cut pitch, half on
        # each side of its centre.
        set params [$via getViaParams]
        set bbox [$via getBBox]
        set from_west [expr {$x + [$bbox xMax] <= $keepout_x0}]
        set cols [$params getNumCutCols]
        set rows [$params getNumCutRows]
        set pitch [expr {$from_west ? [$params getXCutSize] + [$params getXCutSpacing] : [$params getYCutSize] + [$params getYCutSpacing]}]
        set shapes [via_shapes $via $x $y]
        set replacement NULL
        for {set taken 1} {$taken < ($from_west ? $cols : $rows)} {incr taken} {
          set shrink [expr {$taken * $pitch / 2.0}]
          set close 0
          foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$from_west} {
              set close [expr {$close || [too_close $layer [expr {$x0 + $shrink}] $y0 [expr {$x1 - $shrink}] $y1]}]
            } else {
              set close [expr {$close || [too_close $layer $x0 [expr {$y0 + $shrink}] $x1 [expr {$y1 - $shrink}]]}]
            }
          }
          if {$close} {
            continue
          }
          if {$from_west} {
            set cols [expr {$cols - $taken}]
          } else {
            set rows [expr {$rows - $taken}]
          }
          set name "[$via getName]_keepout_${rows}_${cols}"
          set replacement [$block findVia $name]
          if {$replacement eq "NULL"} {
            set replacement [odb::dbVia_create $block $name]
            $replacement setViaGenerateRule [$via getViaGenerateRule]
            $params setNumCutCols $cols
            $params setNumCutRows $rows
            $replacement setViaParams $params
          }
          if {[via_too_close $replacement $x $y]} {
            error "via $name at [microns $x $y] still lies too close to the keep-out"
          }
          break
        }
        odb::dbSBox_destroy $sbox
        if {$replacement eq "NULL"} {
          incr removed
          puts "removed [$via getName] of [$net getName] at [microns $x $y]"
        } else {
          odb::dbSBox_create $swire $replacement $x $y $type
          incr narrowed
          puts "[$via getName] of [$net getName] at [microns $x $y] narrowed to [$replacement getName]"
        }
        continue
      }
      set layer [$sbox getTechLayer]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
      if {![too_close $layer $x0 $y0 $x1 $y1]} {
        continue
      }
      set rule [dict get $rules [$layer getName]]
      if {$x1 - $x0 >= $y1 - $y0} {
        set x1 [expr {min($x1, $keepout_x0 - $rule)}]
      } else {
        set y1 [expr {min($y1, $keepout_y0 - $rule)}]
      }
      set direction [$sbox getDirection]
      set width [$sbox getWidth]
      odb::dbSBox_destroy $sbox
      if {$x1 <= $x0 || $y1 <= $y0 || [too_close $layer $x0 $y0 $x1 $y1]} {
        incr removed
        puts "removed [$layer getName] strap of [$net getName]"
        continue
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type $direction $width
      incr trimmed
      puts [format "%s strap of %s trimmed to (%.3f %.3f) (%.3f %.3f)" [$layer getName] [$net getName] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}
puts "supply: $trimmed straps trimmed, $narrowed vias narrowed, $removed shapes removed"

# SIGNAL WIRES
# A signal net with a wire or via too close loses its wiring and is routed again, with the keep-out's
# obstructions as the router sees them.
set rerouted {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set close [via_too_close $via [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
    } else {
      set close [too_close [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {$close} {
      lappend rerouted $net
      break
    }
  }
}
puts "signal nets too close to the keep-out: [llength $rerouted]"

if {[llength $rerouted]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach net $rerouted {
    puts "rerouting [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [violation_count $stage_dir/drc.rpt]
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  if {$violations || $antennas} {
    error "the reroute leaves $violations violations and $antennas antenna violations"
  }
}

# CHECKS
if {[cell_list $block] ne $cells_before} {
  error "the ECO changed a cell, which a metal-only ECO must not"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# RESULTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner $::env(REPAIR_CORNERS) {
  read_spef -corner $corner $stage_dir/$design.spef
}
read_port_budgets

# REPORTS
write_reports $stage_dir
