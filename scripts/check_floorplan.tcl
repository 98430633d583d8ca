set root [file normalize [file dirname [info script]]/..]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc note {text} {
  puts "NOTE $text"
}

proc figure {name value} {
  puts [format "%s %.1f" $name $value]
}

proc figure_count {name value} {
  puts [format "%s %d" $name $value]
}

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
  return $path
}

# TARGETS
set level [setting LEVEL]
set targets {
  dmod_tile {utilization 58 top_layer M6 supply_layer M6 chains 4 pin_layers {south M5 west M4 east M4}}
  dmod_top {utilization 54 top_layer M7 supply_layer M9 chains 17 keepout {45 45} channel 12 aspect {1.55 1.65}
    pin_layers {west M6 east M4 south M5}}
}
set slvt_limit 32
if {![dict exists $targets $level]} {
  stop "LEVEL is dmod_tile or dmod_top, not $level"
}
set target [dict get $targets $level]

# ROUTED=1 holds the routed design, and TILE_DEF is then the routed tile. ALLOW_UNWIRED=1 lets a DEF
# without signal wiring through with a note, for trials on the placed or globally routed top.
set routed_design [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
set allow_unwired [expr {[info exists ::env(ALLOW_UNWIRED)] && $::env(ALLOW_UNWIRED) eq "1"}]

# FLOW SETTINGS
# The settings file holds plain variable assignments. It is read in a procedure, so that its names
# stay apart from this script's.
proc read_settings {settings_path} {
  source $settings_path
  set found {}
  foreach name [info locals] {
    if {$name ne "settings_path"} {
      dict set found $name [set $name]
    }
  }
  return $found
}
set settings [read_settings [input_file $root/flow/$level.tcl]]

proc top_layer_of {range} {
  lindex [split $range -] end
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    stop "layer $name is no routing layer of the kit"
  }
  return $number
}

set top_number [layer_number [dict get $target top_layer]]
foreach name {signal_layers clock_layers} {
  if {![dict exists $settings $name]} {
    miss "flow setting $name is missing"
    continue
  }
  set layer [top_layer_of [dict get $settings $name]]
  if {[layer_number $layer] > $top_number} {
    miss "flow setting $name reaches $layer, above [dict get $target top_layer]"
  }
}
if {[dict exists $target keepout]} {
  if {![dict exists $settings keepout_size]} {
    miss "flow setting keepout_size is missing"
  } else {
    foreach size [dict get $settings keepout_size] wanted [dict get $target keepout] {
      if {$size < $wanted} {
        miss "flow setting keepout_size [dict get $settings keepout_size] is smaller than [dict get $target keepout]"
        break
      }
    }
  }
}
foreach name {channel_width spine_width} {
  if {[dict exists $target channel] && [dict exists $settings $name] && [dict get $settings $name] > [dict get $target channel]} {
    miss "flow setting $name [dict get $settings $name] um is above [dict get $target channel] um"
  }
}

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set tech_lef $platform/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/asap7sc7p5t_28_R_1x_220121a.lef]
if {[info exists ::env(TECH_LEF)]} {
  set tech_lef $::env(TECH_LEF)
}
if {[info exists ::env(SC_LEF)]} {
  set cell_lefs $::env(SC_LEF)
}
set macro_lefs {}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  set macro_lefs $::env(ADDITIONAL_LEFS)
}
read_lef [input_file $tech_lef]
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef [input_file $lef]
}
read_def [input_file [setting DEF]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_area {box} {
  expr {[um [$box getDX]] * [um [$box getDY]]}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# DEF SECTIONS
# The body of one section of a DEF, and the count that its header announces.
proc def_section {path name} {
  set text [read_text $path]
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    stop "$path has no $name section"
  }
  set header_end [string first ";" $text $start]
  if {![regexp "^\n$name (\\d+) $" [string range $text $start [expr {$header_end - 1}]] -> count]} {
    stop "$path: cannot read the header of $name"
  }
  list $count [string range $text [expr {$header_end + 1}] $end]
}

# INTERFACE SIDES
# The Side column of the port tables in the interface specification is the target.
proc port_sides {path heading} {
  set lines [split [read_text $path] "\n"]
  set start [lsearch -exact $lines $heading]
  if {$start < 0} {
    stop "$path has no section $heading"
  }
  set columns {}
  set rows {}
  set row {}
  for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^[-=~]{4,}$} [lindex $lines [expr {$index + 1}]]] && $line ne ""} {
      break
    }
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[regexp {^\s+- ?(.*)$} $line -> cell] && [llength $row]} {
      lappend row [string trim $cell]
    } elseif {[regexp {^\s{6,}(\S.*)$} $line -> more] && [llength $row]} {
      lset row end "[lindex $row end] $more"
    } elseif {[string trim $line] ne "" && ![regexp {^\.\. list-table::|^\s+:header-rows:} $line] && [llength $rows]} {
      break
    } elseif {[string trim $line] ne "" && ![regexp {^\.\. list-table::|^\s+:header-rows:|^\S} $line]} {
      stop "$path: line [expr {$index + 1}] of $heading is not a table row: $line"
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  set header [lindex $rows 0]
  set side_column [lsearch -exact $header Side]
  if {$side_column < 0 || [lindex $header 0] ne "Port"} {
    stop "$path: the table under $heading has no Port and Side columns"
  }
  set sides {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $header]} {
      stop "$path: the row of [lindex $row 0] under $heading has [llength $row] cells, not [llength $header]"
    }
    set names [regexp -all -inline {``(\w+)``} [lindex $row 0]]
    if {![llength $names]} {
      stop "$path: no port name in [lindex $row 0]"
    }
    foreach {match name} $names {
      dict set sides $name [lindex $row $side_column]
    }
  }
  return $sides
}

set heading [dict get {dmod_tile {Tile ports} dmod_top {Top ports}} $level]
set sides [port_sides [input_file $root/doc/interface.rst] $heading]

# PIN SIDES
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$routed_design} {
      set supply_layer [dict get $target supply_layer]
      if {![llength [$bterm getBPins]]} {
        miss "supply pin $name is not placed"
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $supply_layer} {
            miss "supply pin $name has a shape on [[$box getTechLayer] getName], not $supply_layer"
          }
        }
      }
    }
    continue
  }
  regsub {\[\d+\]$} $name {} port
  dict set seen $port 1
  if {![dict exists $sides $port]} {
    miss "pin $name is not in the interface specification"
    continue
  }
  set wanted [dict get $sides $port]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set found {}
      if {abs($x0 - $die_x0) < 0.001} { lappend found west }
      if {abs($x1 - $die_x1) < 0.001} { lappend found east }
      if {abs($y0 - $die_y0) < 0.001} { lappend found south }
      if {abs($y1 - $die_y1) < 0.001} { lappend found north }
      if {$wanted ni $found} {
        miss "pin $name is on the [expr {[llength $found] ? [join $found /] : {inside}}] side, not $wanted"
      }
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > $top_number} {
        miss "pin $name is on $layer, above [dict get $target top_layer]"
      }
      if {$routed_design && [dict exists $target pin_layers $wanted] && $layer ne [dict get $target pin_layers $wanted]} {
        miss "pin $name is on $layer, not [dict get $target pin_layers $wanted] of the $wanted side"
      }
    }
  }
}
foreach port [dict keys $sides] {
  if {![dict exists $seen $port]} {
    miss "port $port of the interface specification has no pin"
  }
}

# ROUTING LAYERS
# Supply wires are read from the database. Signal wires are read from the DEF's routing statements,
# since the database gives them only as an encoded stream.
set supply_number [layer_number [dict get $target supply_layer]]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {[layer_number $layer] > $supply_number} {
      miss "supply net [$net getName] has wires on $layer, above [dict get $target supply_layer]"
    }
  }
}

# Each routed segment as {net layer x y}, one entry per point, in microns.
proc signal_points {path} {
  lassign [def_section $path NETS] count body
  set points {}
  foreach chunk [lrange [split [string map [list "\n- " "\x01"] "\n$body"] "\x01"] 1 end] {
    set net [lindex [split [string trim $chunk]] 0]
    set parts [regexp -all -inline -indices {\m(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+} $chunk]
    foreach span $parts next [concat [lrange $parts 1 end] [list {}]] {
      set from [expr {[lindex $span 1] + 1}]
      set to [expr {[llength $next] ? [lindex $next 0] - 1 : [string length $chunk] - 1}]
      set segment [string range $chunk $from $to]
      regsub {\s\+\s.*$} $segment {} segment
      if {![regexp {^(\S+)} $segment -> layer] || ![regexp {^M\d+$} $layer]} {
        stop "$path: cannot read the route of net $net: [string range $segment 0 60]"
      }
      set x {}
      set y {}
      foreach {match px py} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $segment] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$x eq "" || $y eq ""} {
          stop "$path: route of net $net starts with a starred point"
        }
        lappend points [list $net $layer [um $x] [um $y]]
      }
    }
  }
  return $points
}

set routed {}
if {!$routed_design} {
  set routed [signal_points [setting DEF]]
}
set high {}
foreach point $routed {
  lassign $point net layer
  if {[layer_number $layer] > $top_number} {
    dict set high $net $layer
  }
}
dict for {net layer} $high {
  miss "net $net has wires on $layer, above [dict get $target top_layer]"
}

# UTILIZATION
# The plan counts standard cells, the cell area of each hardened block and the SRAMs, over the core
# less the keep-out. Taps and fill are left out, and each block counts its own cells, not its outline.
# A block's DEF gives its cell area, its cell count and its SLVT cells.
proc cell_area_of_def {path} {
  lassign [def_section $path COMPONENTS] count body
  set area 0.0
  set cells 0
  set slvt 0
  set statements [lrange [split $body ";"] 0 end-1]
  if {[llength $statements] != $count} {
    stop "$path announces $count components and holds [llength $statements]"
  }
  foreach statement $statements {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master_name]} {
      stop "$path: cannot read the component [string range [string trim $statement] 0 60]"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      stop "$path: no LEF for $master_name"
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr slvt
    }
  }
  dict create area $area cells $cells slvt $slvt
}

set cell_area 0.0
set sram_area 0.0
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dmod_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend rams $inst
    set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set block_cell_area 0.0
if {[llength $tiles]} {
  set tile_cells [cell_area_of_def [input_file [setting TILE_DEF]]]
  set tile_cell_area [dict get $tile_cells area]
  set block_cell_area [expr {[llength $tiles] * $tile_cell_area}]
}

set core_box [box_um $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set keepout_area 0.0
if {[dict exists $target keepout]} {
  lassign [dict get $target keepout] keepout_width keepout_height
  set keepout_box [list [expr {$die_x1 - $keepout_width}] [expr {$die_y1 - $keepout_height}] $die_x1 $die_y1]
  set keepout_area [expr {max(0.0, $core_x1 - max($core_x0, [lindex $keepout_box 0])) \
    * max(0.0, $core_y1 - max($core_y0, [lindex $keepout_box 1]))}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $block_cell_area + $sram_area) / ($core_area - $keepout_area)}]
figure cell_area_um2 $cell_area
figure block_cell_area_um2 $block_cell_area
figure sram_area_um2 $sram_area
figure core_area_um2 $core_area
figure keepout_area_um2 $keepout_area
figure plan_utilization_pct $utilization
# The routed level must lie within a point of its target, above or below. A placed level must stay
# under it, because the tree and the repairs still add cells.
set utilization_tolerance 1.0
if {$routed_design && abs($utilization - [dict get $target utilization]) > $utilization_tolerance} {
  miss [format "plan_utilization_pct %.1f is more than %.1f point from %s" $utilization $utilization_tolerance \
    [dict get $target utilization]]
} elseif {!$routed_design && $utilization > [dict get $target utilization]} {
  miss [format "plan_utilization_pct %.1f is above %s" $utilization [dict get $target utilization]]
}

# OUTLINE AND KEEP-OUT
if {[dict exists $target aspect]} {
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  figure aspect_ratio $aspect
  lassign [dict get $target aspect] low high
  if {$aspect < $low || $aspect > $high} {
    miss [format "outline %.1f x %.1f um has an aspect of %.2f, outside %s to %s" \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $low $high]
  }
}

if {[dict exists $target keepout]} {
  foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $keepout_box]} {
      miss "instance [$inst getName] lies in the PLL keep-out"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlap [box_um $box] $keepout_box]} {
          miss "pin [$bterm getName] lies in the PLL keep-out"
        }
      }
    }
  }
  set inside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlap [box_um $wire] $keepout_box]} {
          dict set inside [$net getName] 1
        }
      }
    }
  }
  foreach point $routed {
    lassign $point net layer x y
    if {$x > [lindex $keepout_box 0] && $y > [lindex $keepout_box 1]} {
      dict set inside $net 1
    }
  }
  foreach net [dict keys $inside] {
    miss "net $net has wires in the PLL keep-out"
  }
}

# SLVT SHARE
# Fill, decap and tap cells are left out of the share, as they are of the cell area.
if {$routed_design} {
  set cells 0
  set slvt 0
  set left_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      dict incr left_out [$master getName]
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  note "left out of the SLVT share: [join [lmap {name count} [lsort -stride 2 $left_out] {list $name $count}] {, }]"
  figure_count slvt_cells $slvt
  figure_count standard_cells $cells
  set shares [list slvt_share_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  if {[llength $tiles]} {
    set all_cells [expr {$cells + [llength $tiles] * [dict get $tile_cells cells]}]
    set all_slvt [expr {$slvt + [llength $tiles] * [dict get $tile_cells slvt]}]
    lappend shares slvt_share_with_tiles_pct [expr {100.0 * $all_slvt / $all_cells}]
  }
  foreach {name share} $shares {
    figure $name $share
    if {$share > $slvt_limit} {
      miss [format "%s %.1f is above %s" $name $share $slvt_limit]
    }
  }
}

# SIGNAL WIRING
# Read from the DEF's routing statements, because the database's wire paths leave out patches (RECT).
# Wire segments are widened by half their layer's width, and a via takes the outline of its definition
# and counts on its upper layer. A statement that does not read as routing stops the check.
proc routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layers [$layer getName] [expr {[$layer getWidth] / 2}]
    }
  }
  return $layers
}

proc via_shapes {block} {
  set vias {}
  foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
    set box [$via getBBox]
    dict set vias [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $vias
}

proc read_wiring {path block keepout top_number} {
  set layers [routing_layers]
  set vias [via_shapes $block]
  lassign [def_section $path NETS] count body
  set statements [lrange [split $body ";"] 0 end-1]
  if {[llength $statements] != $count} {
    stop "$path announces $count nets and holds [llength $statements]"
  }
  set wired 0
  set wire_length 0
  set via_count 0
  set highest 0
  set high {}
  set inside {}
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set net [lindex $tokens 1]
    set end [llength $tokens]
    set index [lsearch -exact $tokens +]
    while {$index >= 0 && $index < $end} {
      set keyword [lindex $tokens $index+1]
      if {$keyword in {USE SOURCE WEIGHT NONDEFAULTRULE PROPERTY PATTERN ESTCAP FIXEDBUMP FREQUENCY ORIGINAL SHIELDNET}} {
        set index [lsearch -exact -start [expr {$index + 1}] $tokens +]
        continue
      }
      if {$keyword ni {ROUTED FIXED COVER NOSHIELD}} {
        stop "$path: net $net has a statement + $keyword that this check does not read"
      }
      incr wired
      incr index
      while {$index < $end && [set token [lindex $tokens $index]] ne "+"} {
        incr index
        set shape {}
        switch -- $token {
          ROUTED - FIXED - COVER - NOSHIELD - NEW {
            set layer [lindex $tokens $index]
            if {![dict exists $layers $layer]} {
              stop "$path: net $net is routed on $layer, which is no routing layer"
            }
            set point {}
            set virtual 0
            incr index
          }
          ( {
            set close [lsearch -exact -start $index $tokens )]
            set values [lrange $tokens $index [expr {$close - 1}]]
            set index [expr {$close + 1}]
            lassign $values x y
            if {$close < 0 || [llength $values] ni {2 3} || ([llength $point] == 0 && "*" in [list $x $y])} {
              stop "$path: net $net has a point that does not read: ( $values )"
            }
            if {$x eq "*"} { set x [lindex $point 0] }
            if {$y eq "*"} { set y [lindex $point 1] }
            if {[llength $point] && !$virtual} {
              set half [dict get $layers $layer]
              lassign $point x0 y0
              set shape [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
                [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
              incr wire_length [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set point [list $x $y]
            set virtual 0
          }
          RECT {
            lassign [lrange $tokens $index $index+5] open dx0 dy0 dx1 dy1 close
            if {$open ne "(" || $close ne ")" || ![llength $point]} {
              stop "$path: net $net has a patch that does not read"
            }
            incr index 6
            lassign $point x y
            set shape [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
          }
          VIRTUAL {
            set virtual 1
          }
          TAPER {
          }
          TAPERRULE - STYLE - MASK {
            incr index
          }
          default {
            if {![dict exists $vias $token] || ![llength $point]} {
              stop "$path: net $net has a statement that does not read at $token"
            }
            lassign [dict get $vias $token] bottom top dx0 dy0 dx1 dy1
            lassign $point x y
            set shape [list $top [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            set layer [expr {$layer eq $top ? $bottom : $top}]
            incr via_count
          }
        }
        if {![llength $shape]} {
          continue
        }
        lassign $shape shape_layer x0 y0 x1 y1
        set number [layer_number $shape_layer]
        set highest [expr {max($highest, $number)}]
        if {$number > $top_number} {
          dict set high $net $shape_layer
        }
        if {[llength $keepout]} {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            dict set inside $net 1
          }
        }
      }
    }
  }
  list $wired [um $wire_length] $via_count $highest $high $inside
}

if {$routed_design} {
  set keepout_dbu {}
  if {[info exists keepout_box]} {
    set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
  }
  lassign [read_wiring [setting DEF] $block $keepout_dbu $top_number] wired wire_length via_count highest high inside
  set database_wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr database_wired
    }
  }
  if {$wired != $database_wired} {
    stop "the DEF routes $wired nets and its reader made wires for $database_wired"
  }
  if {!$wired} {
    note "the DEF has no signal wiring, so the layers and the keep-out of signal wires are not checked"
    if {!$allow_unwired} {
      miss "the DEF has no signal wiring"
    }
  }
  figure_count routed_nets $wired
  figure signal_wire_um $wire_length
  figure_count signal_vias $via_count
  puts "highest_signal_layer [expr {$highest ? "M$highest" : "none"}]"
  dict for {net layer} $high {
    miss "net $net has a wire or via on $layer, above [dict get $target top_layer]"
  }
  foreach net [dict keys $inside] {
    miss "net $net has a wire or via in the PLL keep-out"
  }
}

# SUPPLY WIRING
# The floorplan check holds the supply wires to their top layer, and here their vias follow. Both blocks
# obstruct their whole outline on the layers that they use, so no supply wire of this level may cross
# them there. Vias onto their supply pins are allowed.
if {$routed_design} {
  set supply_wires {}
  set high_vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend supply_wires [list [$net getName] [[$wire getTechLayer] getName] [box_um $wire]]
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
        if {[layer_number $layer] > $supply_number} {
          dict set high_vias [$net getName] $layer
        }
      }
    }
  }
  dict for {net layer} $high_vias {
    miss "supply net $net has vias up to $layer, above [dict get $target supply_layer]"
  }
  set crossing {}
  foreach inst [concat $tiles $rams] {
    set obstructed {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      dict set obstructed [[$obstruction getTechLayer] getName] 1
    }
    set outline [box_um [$inst getBBox]]
    foreach supply_wire $supply_wires {
      lassign $supply_wire net layer box
      if {[dict exists $obstructed $layer] && [overlap $box $outline]} {
        dict incr crossing "$net $layer [$inst getName]"
      }
    }
  }
  figure_count supply_wires [llength $supply_wires]
  dict for {key count} $crossing {
    lassign $key net layer name
    miss "supply net $net has $count $layer wires over $name"
  }
}

# MACRO ORIENTATION
# A macro faces the side on which its signal pins lie, whatever its orientation.
proc facing {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + [um [$box xMin]] + [um [$box xMax]]}]
    incr count 2
  }
  if {!$count} {
    return none
  }
  expr {$sum / $count > ($x0 + $x1) / 2 ? "east" : "west"}
}

set edge_rams {}
set dose_rams {}
foreach inst $rams {
  if {[string match u_edge_store* [$inst getName]]} {
    lappend edge_rams $inst
  } elseif {[string match u_dose_buffer* [$inst getName]]} {
    lappend dose_rams $inst
  } else {
    miss "macro [$inst getName] belongs to neither the edge store nor the dose buffer"
  }
}
if {$level eq "dmod_top"} {
  if {[llength $edge_rams] != 4 || [llength $dose_rams] != 4} {
    miss "the edge store has [llength $edge_rams] macros and the dose buffer [llength $dose_rams], not 4 each"
  }
  foreach inst $edge_rams {
    lassign [box_um [$inst getBBox]] x0
    if {[facing $inst] ne "east"} {
      miss "edge-list macro [$inst getName] faces [facing $inst], not east"
    }
    if {$x0 - $core_x0 > 1.0} {
      miss [format "edge-list macro %s stands %.1f um off the west edge of the core" [$inst getName] [expr {$x0 - $core_x0}]]
    }
  }
  set columns {}
  foreach inst $dose_rams {
    dict lappend columns [lindex [box_um [$inst getBBox]] 0] $inst
  }
  set xs [lsort -real [dict keys $columns]]
  if {[llength $xs] != 2} {
    miss "the dose-buffer macros stand in [llength $xs] columns, not 2"
  } else {
    foreach x $xs wanted {east west} {
      foreach inst [dict get $columns $x] {
        if {[facing $inst] ne $wanted} {
          miss "dose-buffer macro [$inst getName] faces [facing $inst], not $wanted toward the other column"
        }
      }
    }
  }
}

# TILE ROWS
# North row u_tile_0 to u_tile_3 in R0, south row u_tile_7 to u_tile_4 in R180, both west to east.
if {$level eq "dmod_top"} {
  set placed {}
  foreach inst $tiles {
    dict set placed [$inst getName] $inst
  }
  set rows {north {u_tile_0 u_tile_1 u_tile_2 u_tile_3 R0} south {u_tile_7 u_tile_6 u_tile_5 u_tile_4 R180}}
  set row_boxes {}
  dict for {row members} $rows {
    set orientation [lindex $members end]
    set previous {}
    foreach name [lrange $members 0 end-1] {
      if {![dict exists $placed $name]} {
        miss "tile $name is missing"
        continue
      }
      set inst [dict get $placed $name]
      set box [box_um [$inst getBBox]]
      if {[$inst getOrient] ne $orientation} {
        miss "tile $name is in [$inst getOrient], not $orientation"
      }
      if {[llength $previous]} {
        set gap [expr {[lindex $box 0] - [lindex $previous 2]}]
        if {$gap < 0 || abs([lindex $box 1] - [lindex $previous 1]) > 0.001} {
          miss "tile $name does not follow its western neighbour in the $row row"
        } elseif {$gap > [dict get $target channel]} {
          miss [format "channel west of %s is %.2f um, above %s um" $name $gap [dict get $target channel]]
        }
      }
      set previous $box
      dict lappend row_boxes $row $box
    }
  }
  if {[dict exists $row_boxes north] && [dict exists $row_boxes south]} {
    set spine [expr {[lindex [dict get $row_boxes north] 0 1] - [lindex [dict get $row_boxes south] 0 3]}]
    figure spine_width_um $spine
    if {$spine < 0 || $spine > [dict get $target channel]} {
      miss [format "spine between the tile rows is %.2f um, not within 0 to %s um" $spine [dict get $target channel]]
    }
  }
}

# SCAN
# Every flop but the reset synchronizers' must be a scan flop. Chains are traced from each scan_in
# pin through SI and QN, through buffers and inverters and through the tiles' own chains.
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  miss "$plain_flops flops have no scan twin"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a net is constant: undriven, or driven by a tie cell through buffers.
proc tied {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 1
    }
  }
  return 0
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next net of a chain, and whether it passed a flop.
proc next_link {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list [output_of $inst] [$inst getName]]
    } elseif {[$master getName] eq "dmod_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      set out [$inst findITerm "scan_out\[$bit\]"]
      lappend found [list [expr {$out eq "NULL" ? "NULL" : [$out getNet]}] ""]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend found [list [output_of $inst] ""]
    }
  }
  return $found
}

set chain_count [dict get $target chains]
set stitched 0
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![tied $net]} {
    set stitched 1
  }
}
if {$routed_design} {
  note "scan chains of the routed design are left to the scan shift simulation"
} elseif {!$stitched} {
  if {[info exists ::env(CHAINS_STITCHED)] && $::env(CHAINS_STITCHED)} {
    miss "no scan chain is stitched, and $chain_count are due"
  } else {
    note "scan chains are not stitched yet ($chain_count due once they are)"
  }
} else {
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    set start [$block findBTerm "scan_in\[$bit\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      miss "scan_in\[$bit\] is missing or unconnected"
      continue
    }
    set net [$start getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 1000000} {incr step} {
      if {[$block findBTerm "scan_out\[$bit\]"] in [$net getBTerms]} {
        set ended 1
        break
      }
      set links [next_link $net]
      if {[llength $links] != 1} {
        miss "chain $bit [expr {[llength $links] ? {branches} : {stops}}] at net [$net getName]"
        break
      }
      lassign [lindex $links 0] net flop
      if {$flop ne ""} {
        if {[dict get $scan_flops $flop]} {
          miss "flop $flop is on two chains"
          break
        }
        dict set scan_flops $flop 1
        incr length
      }
      if {$net eq "NULL"} {
        miss "chain $bit ends without an output after $length flops"
        break
      }
    }
    if {$ended} {
      figure chain_${bit}_flops $length
    }
  }
  set loose [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$loose} {
    miss "$loose scan flops are on no chain"
  }
}

# VERDICT
set check [expr {$routed_design ? "LAYOUT" : "FLOORPLAN"}]
if {[llength $misses]} {
  puts "$check FAIL $level: [llength $misses] misses"
  exit 1
}
puts "$check PASS $level"
exit 0
