set block [ord::get_db_block]

proc name_of {inst} {
  string map {\\/ / \\[ \[ \\] \]} [$inst getName]
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# CHAINS OF THE STITCHING
set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [name_of $inst] $inst
  }
}
set chain_file [open $results/scan_stitch/chains.txt]
gets $chain_file header
set chains {}
while {[gets $chain_file line] >= 0} {
  lassign $line chain position label
  dict lappend chains $chain $label
}
close $chain_file

# ORDER ON THE LEAVES
# Links between flops on one leaf of the tree met hold at the fast corner nine times in ten, and links
# between leaves needed a delay cell seven times in ten (release 1.2's top). Each chain therefore takes
# its flops leaf by leaf, the leaves in the order in which the stitching first reached them and the
# flops of a leaf in their stitched order. The tiles' chains stay at the end of the chain.
set new_file [open $stage_dir/chains.txt w]
puts $new_file $header
set crossings_before 0
set crossings_after 0
dict for {chain labels} $chains {
  set flops {}
  set block_labels {}
  foreach label $labels {
    if {[dict exists $flops_by_name $label]} {
      if {[llength $block_labels]} {
        error "chain $chain has flop $label after a block's chain"
      }
      lappend flops [dict get $flops_by_name $label]
    } else {
      lappend block_labels $label
    }
  }
  set groups {}
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set ordered [concat {*}[dict values $groups]]

  # A synchronizer's first stage must not end the flops of a chain.
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $scan_chain_end_barred [name_of [lindex $ordered $index]]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of chain $chain is a synchronizer's first stage"
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  foreach list [list $flops $ordered] counter {crossings_before crossings_after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[leaf_of [lindex $list $index]] ne [leaf_of [lindex $list $index-1]]} {
        incr $counter
      }
    }
  }

  # The first SI keeps the net from the scan_in port. What followed the last flop, the first block's
  # scan_in pin or the scan_out port's driver, takes the new last flop's QN.
  if {[llength $block_labels]} {
    regexp {^(.*)/(scan_in\[\d+\])$} [lindex $block_labels 0] -> block_name pin_name
    set block_inst [$block findInst $block_name]
    if {$block_inst eq "NULL"} {
      error "chain $chain: no block $block_name"
    }
    set next_input [$block_inst findITerm $pin_name]
  } else {
    set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    set next_input [lindex [lmap term [[$driver getInst] getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }] 0]
  }
  # The link may run through buffers of the placement's repair, which are left without loads.
  set net [$next_input getNet]
  while {$net ne [[[lindex $flops end] findITerm QN] getNet]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "chain $chain: the link after its last flop does not come from that flop's QN"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The input after the chain may be a port buffer that the stitch stage keeps from repair.
  set kept [[$next_input getInst] isDoNotTouch]
  [$next_input getInst] setDoNotTouch 0
  $next_input disconnect
  $next_input connect $previous
  [$next_input getInst] setDoNotTouch $kept

  set position 0
  foreach label [concat [lmap inst $ordered { name_of $inst }] $block_labels] {
    puts $new_file "$chain $position $label"
    incr position
  }
}
close $new_file
puts "scan links between leaves: $crossings_before before, $crossings_after after"

# DEAD BUFFERS
# A buffer that drove an SI alone now drives nothing.
set removed 0
set pass 1
while {$pass} {
  set pass 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set pass 1
    }
  }
}
puts "dead buffers removed: $removed"
