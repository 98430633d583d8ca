set input_db place/placed.odb
source [file dirname [info script]]/load.tcl
set stage_dir $results/scan_stitch

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one group, as {x y inst}, in bands of two rows from south to north (or back), each band
# taken from the other end, so that neighbours in the chain are neighbours in the layout. The cells
# are not legalized yet, so the bands are cut from their y. With scan_bands_across set, a group wider
# than it is tall, such as the top's spine, goes in bands of the same width from west to east (or back)
# instead, so that its links do not run along the spine.
proc snake {flops {downward 0}} {
  set band [expr {round(0.54 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set xs [lmap flop $flops { lindex $flop 0 }]
  set ys [lmap flop $flops { lindex $flop 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {$wide && [info exists ::scan_bands_across] && $::scan_bands_across}]
  set band_index [expr {$across ? 0 : 1}]
  set row_index [expr {$across ? 1 : 0}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop $band_index] / $band}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downward} {
    set order [lreverse $order]
  }
  set result {}
  set leftward 0
  foreach position $order {
    set row [lsort -integer -index $row_index [dict get $rows $position]]
    if {$leftward} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set leftward [expr {!$leftward}]
  }
  return $result
}

# Splits a list into parts of lengths that differ by one at most.
proc split_even {items parts} {
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * [llength $items] / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
if {![llength $flops]} {
  error "no scan flops"
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  return [$term getNet]
}

# The port that a net comes from, through buffers, inverters and clock gates; empty if none.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc name_of {inst} {
  string map {\\/ / \\[ \[ \\] \]} [$inst getName]
}

# CHAIN ORDER
# The die is cut into one strip per chain, of equal flop counts, from west to east. Each chain runs
# north through the west half of its strip and back south through the east half, so that both of its
# ends lie near the scan pins on the south edge.
proc order_strips {flops count} {
  set chains {}
  foreach strip [split_even [lsort -integer -index 0 $flops] $count] {
    lassign [split_even $strip 2] west east
    lappend chains [concat [snake $west] [snake $east 1]]
  }
  return $chains
}

# A link of a chain is {input output_net label}: a flop's SI and QN, or a block's chain between its
# scan_in and scan_out pins.
proc flop_link {flop} {
  set inst [lindex $flop 2]
  list [$inst findITerm SI] [[$inst findITerm QN] getNet] [name_of $inst]
}

# A synchronizer's first stage must not end a strip, so the last flop that is not one moves to the end.
proc clear_end {flops pattern} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [name_of [lindex $flops $index 2]]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a strip is a synchronizer's first stage"
  }
  concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}

set chain_count [llength [get_ports scan_in*]]
set chains {}
if {![info exists scan_clock_chains]} {
  foreach strip [order_strips $flops $chain_count] {
    lappend chains [lmap flop $strip { flop_link $flop }]
  }
} else {
  # The flops of each clock get the chains of that clock. A block's chains join the chain of the port
  # that drives their scan_in pins in the netlist, after the flops of its strip. The strips are dealt
  # out from west to east in the order of the blocks' positions.
  set by_clock {}
  foreach flop $flops {
    dict lappend by_clock [source_port [[[lindex $flop 2] findITerm CLK] getNet]] $flop
  }
  set chain_clocks [lmap {clock first count} [concat {*}$scan_clock_chains] { set clock }]
  dict for {clock members} $by_clock {
    if {$clock ni $chain_clocks} {
      error "[llength $members] scan flops on '$clock', which has no chain"
    }
  }
  set block_links {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$term getMTerm] getName] -> index]} {
        continue
      }
      set port [source_port [$term getNet]]
      if {$port eq ""} {
        continue
      }
      set output [$inst findITerm "scan_out\[$index\]"]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[name_of $inst]_scan_out_$index"]
      }
      dict lappend block_links $port [list [centre $inst] $index [list $term [$output getNet] "[name_of $inst]/scan_in\[$index\]"]]
    }
  }

  array set chain_links {}
  foreach {clock first count} [concat {*}$scan_clock_chains] {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on $clock"
    }
    set ports {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set port "scan_in\[$chain\]"
      set place [expr {[dict exists $block_links $port] ? [lindex [dict get $block_links $port] 0 0 0] : 0}]
      lappend ports [list $place $chain]
    }
    set strips [order_strips [dict get $by_clock $clock] $count]
    foreach entry [lsort -integer -index 0 $ports] strip $strips {
      set chain [lindex $entry 1]
      set links [lmap flop [clear_end $strip $scan_chain_end_barred] { flop_link $flop }]
      set port "scan_in\[$chain\]"
      if {[dict exists $block_links $port]} {
        foreach item [lsort -integer -index 1 [dict get $block_links $port]] {
          lappend links [lindex $item 2]
        }
      }
      set chain_links($chain) $links
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains $chain_links($chain)
  }
}

# STITCHING
# Each SI leaves the net that it had, which was its own flop's QN or a buffer of it, and takes the QN
# of the flop before it. The old buffers on SI alone are left without loads and removed below.
set chain_file [open $stage_dir/chains.txt w]
puts $chain_file "chain position flop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach link [lindex $chains $chain] {
    lassign $link scan_input output label
    $scan_input disconnect
    $scan_input connect $previous
    set previous $output
    puts $chain_file "$chain $position $label"
    incr position
  }

  # The port keeps the buffer that drove it from the tie cell.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set driver_input [lindex [lmap term [[$driver getInst] getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}
  }] 0]
  $driver_input disconnect
  $driver_input connect $previous
  puts "chain $chain: $position links"
}
close $chain_file

# DEAD CELLS
# Buffers, inverters and tie cells whose outputs reach nothing are removed, until none is left.
set removed 0
set pass 1
while {$pass} {
  set pass 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|TIE)} [$master getName]]} {
      continue
    }
    set loads 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set net [$term getNet]
          $term disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set pass 1
    }
  }
}
puts "dead cells removed: $removed"

# SCAN ENABLE TREE
# Placement left scan_en as a chain of buffers ten deep. The chain is taken out and the enable pins are
# spread over a tree by location of a root, branch and leaf buffers.
set enable_net [$block findNet scan_en]
set enable_pins {}
set chain_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      error "scan_en reaches [$inst getName] through an inverter"
    }
    if {[string match BUF* $master]} {
      lappend chain_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend enable_pins $term
    }
  }
}
foreach term $enable_pins {
  $term disconnect
}
foreach inst $chain_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan enable: [llength $chain_buffers] chain buffers removed, [llength $enable_pins] pins"

# Halves a list of {x y term} across its longer side until no part holds more than limit.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$height > $width}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

# A buffer at the middle of its loads, on a net of its own. Returns {x y input}.
proc add_enable_buffer {master name loads} {
  set block [ord::get_db_block]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  list $x $y [$inst findITerm A]
}

lassign $scan_enable_buffers root_master branch_master leaf_master
lassign $scan_enable_fanout branch_fanout leaf_fanout
set leaves {}
foreach group [split_by_place [lmap term $enable_pins { list {*}[centre [$term getInst]] $term }] $leaf_fanout] {
  lappend leaves [add_enable_buffer $leaf_master scan_en_leaf_[llength $leaves] $group]
}
set branches {}
foreach group [split_by_place $leaves $branch_fanout] {
  lappend branches [add_enable_buffer $branch_master scan_en_branch_[llength $branches] $group]
}
set root [add_enable_buffer $root_master scan_en_root $branches]
[lindex $root 2] connect $enable_net
puts "scan enable: [llength $leaves] leaf and [llength $branches] branch buffers"

# PORT BUFFERS
# Every port but the clock gets a buffer of its own. The scan enable is held by case analysis, which
# the port buffering leaves out, and its port drives the root of its tree.
set_routing_layers -signal $signal_layers -clock $clock_layers
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# The setup repair of the later stages removes buffers that carry no slack, and took the one of
# s_axis_tlast (release run rel-7), while sign-off wants a buffer between every port and the logic.
# A level with keep_port_buffers set keeps each port's single buffer from later repair.
if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept from repair: $kept of [llength [$block getBTerms]] ports"
}

# LEGALIZATION
detailed_placement
check_placement

# RESULTS
write_db $stage_dir/stitched.odb
write_def $stage_dir/stitched.def
