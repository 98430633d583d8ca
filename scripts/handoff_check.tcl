set corners {SS TT FF}
set views $::env(HANDOFF)
set mode $::env(MODE)

# LIBRARIES
# Cells and SRAM only. The tiles come from the netlist, so their Liberty views are not read.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  puts "HANDOFF liberty $corner [llength $::env(LIBS_$corner)]"
}

# DESIGN
read_verilog $views/netlist/$::env(DESIGN).v
link_design $::env(DESIGN)
set blocks {}
set macros 0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    dict lappend blocks [get_property $cell ref_name] [get_full_name $cell]
  } else {
    # A black box from a missing module has no Liberty cell to ask.
    if {![catch {get_property [get_lib_cells -of_objects $cell] is_memory} memory] && $memory} {
      incr macros
    }
  }
}
dict for {block copies} $blocks {
  puts "HANDOFF block $block [llength $copies]"
}
puts "HANDOFF macros $macros"

# PARASITICS
foreach corner $corners {
  # Each read replaces the parasitics of its name, so every file of a corner goes under that name.
  read_spef -name $corner -corner $corner $views/spef/$::env(DESIGN)_$corner.spef
  puts "HANDOFF spef $corner $::env(DESIGN)"
  dict for {block copies} $blocks {
    foreach copy $copies {
      read_spef -name $corner -corner $corner -path $copy $views/spef/${block}_$corner.spef
      puts "HANDOFF spef $corner $copy"
    }
  }
}
# A driver without a load (an unused adder carry, an unread input) has no wire to annotate.
foreach corner $corners {
  with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
  set partial [regexp -inline {Found (\d+) partially unannotated drivers} $report]
  set listed [regexp -inline {Found (\d+) unannotated drivers.\n(.*?)Found \d+ partially} $report]
  if {![llength $partial] || ![llength $listed]} {
    puts "HANDOFF annotation $corner unreadable"
    puts [join [lrange [split $report \n] 0 4] \n]
    continue
  }
  set loaded 0
  foreach name [regexp -all -inline {\S+} [lindex $listed 2]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      incr loaded
      continue
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  puts "HANDOFF annotation $corner unannotated [lindex $listed 1] with_load $loaded partial [lindex $partial 1]"
}

# CONSTRAINTS
read_sdc $views/sdc/$::env(DESIGN).$mode.sdc
puts "HANDOFF sdc $mode [llength [all_clocks]]"
write_sdc -no_timestamp $::env(EFFECTIVE)

puts "HANDOFF end $mode"
