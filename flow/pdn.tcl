set input_db scan/scan.odb
source [file dirname [info script]]/load.tcl
set stage_dir $results/pdn
if {[info exists ::env(PDN_DIR)]} {
  set stage_dir $::env(PDN_DIR)
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers -starts_with POWER
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connection $grid_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]

# Each tile's M6 pins are joined from the M7 straps that run over it.
if {"dmod_tile" in $masters} {
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dmod_tile -halo $macro_halo
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# The SRAMs' supply pins run across them on M4, and the macro grid's straps join them to the core's M6.
if {"fakeram_256x64" in $masters} {
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo $macro_halo
  foreach strap $sram_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# KEEP-OUT SPACING
# The chip may draw wide metal up to the keep-out's edge, so at the top every supply shape keeps the
# spacing that the technology LEF gives against a wide shape on its layer: the widest entry of a
# routing layer's table at the longest parallel run, and the default spacing of a cut layer.
# KEEPOUT_TRIM=0 leaves the grid as pdngen drew it, for the bad case of the keep-out check.
set trim_keepout [expr {[info exists keepout_size] && !([info exists ::env(KEEPOUT_TRIM)] && $::env(KEEPOUT_TRIM) eq "0")}]
if {[info exists keepout_size] && !$trim_keepout} {
  puts "keep-out trim switched off"
}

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

if {$trim_keepout} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  # RULES
  set cut_defaults [cut_table_defaults $::env(TECH_LEF)]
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

  # Every supply shape is measured once more, so that a shape the trim could not fix stops the stage.
  set left 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set close [via_too_close $via {*}[$sbox getViaXY]]
          set what "[$via getName] of [$net getName] at [microns {*}[$sbox getViaXY]]"
        } else {
          set close [too_close [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          set what "[[$sbox getTechLayer] getName] strap of [$net getName] at [microns [$sbox xMin] [$sbox yMin]] [microns [$sbox xMax] [$sbox yMax]]"
        }
        if {$close} {
          incr left
          puts "still too close to the keep-out: $what"
        }
      }
    }
  }
  if {$left} {
    error "$left supply shapes stay closer to the keep-out than their layer's spacing"
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# RESULTS
write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
