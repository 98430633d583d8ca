# CORNERS
# Chip integration reads every corner in one session, and the check compares it with each corner alone.
set corners {SS TT FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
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
# One SPEF for each corner holds the whole design, the tiles' nets under their instance paths. The timer
# keeps one set of parasitics for each corner, the file read last, and times with the set that
# read_spef -corner binds to the corner; a set read under -name is not the one it times with.
foreach corner $corners {
  read_spef -corner $corner $views/spef/$::env(DESIGN)_$corner.spef
  puts "HANDOFF spef $corner $::env(DESIGN)"
}
# The report covers the corner of a one-corner session. A driver without a load (an unused adder carry,
# an unread input) has no wire to annotate.
if {[llength $corners] == 1} {
  set corner [lindex $corners 0]
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set partial [regexp -inline {Found (\d+) partially unannotated drivers} $report]
  set listed [regexp -inline {Found (\d+) unannotated drivers.\n(.*?)Found \d+ partially} $report]
  if {![llength $partial] || ![llength $listed]} {
    puts "HANDOFF annotation $corner unreadable"
    puts [join [lrange [split $report \n] 0 4] \n]
  } else {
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
}

# CONSTRAINTS
read_sdc $views/sdc/$::env(DESIGN).$mode.sdc
puts "HANDOFF sdc $mode [llength [all_clocks]]"
write_sdc -no_timestamp $::env(EFFECTIVE)

# SLACK
# The worst setup and hold slack of each corner, in ps, for the comparison with one-corner sessions and
# with the sign-off runs.
foreach corner $corners {
  puts [format "HANDOFF slack %s setup %.2f hold %.2f" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}

# The worst hold path of each corner, by its start and end, for the record.
foreach corner $corners {
  with_output_to_variable path [list report_checks -path_delay min -scenes $corner -format short -sort_by_slack]
  if {[regexp {Startpoint: (\S+)} $path -> from] && [regexp {Endpoint: (\S+)} $path -> to]} {
    puts "HANDOFF path $corner hold $from $to"
  } else {
    puts "HANDOFF path $corner hold unreadable"
  }
}

puts "HANDOFF end $mode"
