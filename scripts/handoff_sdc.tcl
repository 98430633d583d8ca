set corners {SS TT FF}

# LIBRARIES
# The tile enters as its Liberty view of each corner, as in sign-off, so the mean clock arrival is
# taken over the top's own registers.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}
set clock_tree_built 1

# FLATTENING
# Each command of the project SDC runs here as it stands. A constraint is written out with its
# variables replaced by their values: a variable set from an object query keeps that query's text, and
# objects that a helper returns are written by name. Everything else (helpers, variables, loops)
# only runs.
namespace eval flat {
  variable constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_logic_zero
    set_logic_one set_driving_cell set_load set_input_transition set_timing_derate set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_min_pulse_width
    set_max_time_borrow set_clock_gating_check set_data_check group_path set_units
  }
  variable queries {}
  variable looped {}
  variable out {}
}

proc flat::query {handle} {
  regexp {_p_(?:sta__)?(\w+)$} $handle -> type
  switch -- $type {
    Port { return [list get_ports [get_full_name $handle]] }
    Pin { return [list get_pins [get_full_name $handle]] }
    Instance { return [list get_cells [get_full_name $handle]] }
    Net { return [list get_nets [get_full_name $handle]] }
    Clock { return [list get_clocks [get_name $handle]] }
    LibertyCell { return [list get_lib_cells [get_name [$handle liberty_library]]/[get_name $handle]] }
  }
  error "no SDC form for an object of type $type"
}

proc flat::object {handles} {
  set kind [lindex [query [lindex $handles 0]] 0]
  set names {}
  foreach handle $handles {
    lassign [query $handle] other name
    if {$other ne $kind} {
      error "a list of objects of different kinds: $kind and $other"
    }
    lappend names $name
  }
  return "\[$kind {[join $names " "]}\]"
}

proc flat::is_object {word} {
  regexp {^_[0-9a-f]+_p_\w+$} $word
}

# The text of a variable's value where a constraint reads it.
proc flat::value {name expand} {
  variable queries
  if {[dict exists $queries $name]} {
    return [dict get $queries $name]
  }
  set value [set ::$name]
  if {$expand} {
    return [join [lmap word $value { expr {[is_object $word] ? [object $word] : [list $word]} }] " "]
  }
  if {[llength $value] && [llength [lsearch -all -inline -not -regexp $value {^_[0-9a-f]+_p_\w+$}]] == 0} {
    return [object $value]
  }
  if {[llength $value] == 1} {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      return [expr {double(round($value * 1e6)) / 1e6}]
    }
    return $value
  }
  if {[regexp {[\s{}\\]} [join $value ""]]} {
    return [list $value]
  }
  return "{[join $value " "]}"
}

proc flat::substitute {text} {
  set result ""
  while {[regexp -indices {(\{\*\})?\$(?:\{([^\}]*)\}|([A-Za-z_][A-Za-z0-9_]*))} $text match expand braced plain]} {
    lassign $match first last
    set name [string range $text {*}[expr {[lindex $braced 0] >= 0 ? $braced : $plain}]]
    append result [string range $text 0 $first-1] [value $name [expr {[lindex $expand 0] >= 0}]]
    set text [string range $text $last+1 end]
  }
  return $result$text
}

# A constraint run from inside a loop is written from its evaluated words.
proc flat::traced {command op} {
  variable looped
  if {[info level] == 1} {
    lappend looped [join [lmap word $command { expr {[is_object $word] ? [object $word] : [list $word]} }] " "]
  }
}

proc flat::statement {text} {
  variable constraint_commands
  variable queries
  variable looped
  variable out
  set trimmed [string trim $text]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend out $text
    return
  }
  set command [lindex [regexp -inline {^\S+} $trimmed] 0]
  if {$command in $constraint_commands} {
    lappend out [substitute $text]
    uplevel #0 $text
    return
  }
  if {[regexp {^set\s+(\w+)\s+(\[(?:get|all)_.*\])$} $trimmed -> name query]} {
    dict set queries $name [substitute $query]
  } elseif {[regexp {^set\s+(\w+)\s} $trimmed -> name]} {
    dict unset queries $name
  }
  set looped {}
  uplevel #0 $text
  lappend out {*}$looped
}

proc flat::run {path} {
  variable constraint_commands
  foreach command $constraint_commands {
    if {[info commands ::$command] ne ""} {
      trace add execution ::$command enter flat::traced
    }
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set pending ""
  foreach line [split [string trimright $text \n] \n] {
    append pending $line
    if {[info complete $pending]} {
      statement $pending
      set pending ""
    } else {
      append pending \n
    }
  }
  if {$pending ne ""} {
    error "$path ends inside a command"
  }
  foreach command $constraint_commands {
    if {[info commands ::$command] ne ""} {
      trace remove execution ::$command enter flat::traced
    }
  }
}

# REFERENCE PINS AS SIGN-OFF PICKS THEM
# Sign-off takes the mean clock arrival over every register, those behind a clock gate whose SE pin a
# case analysis holds at 1 included. This timer passes no edge through such a gate, so in the shift
# mode it would leave half the top's registers out of the mean and name a register 9 ps early. The
# helper's mean is therefore taken with the case analysis of the ports that drive the gates' SE pins
# lifted, and the register nearest it is picked among those that keep their clock with it in place.
namespace eval flat {
  variable cases {}
  variable gate_ports {}
}

proc flat::case_traced {command op} {
  variable cases
  if {[info level] == 1} {
    lassign [lrange $command 1 end] value objects
    lappend cases $value $objects
  }
}
trace add execution ::set_case_analysis enter flat::case_traced

# The ports that reach a clock gate's SE pin through single-input cells.
proc flat::find_gate_ports {} {
  set ports {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_pins [get_full_name $gate]/SE]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [get_nets -of_objects $pin]
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port]} {
        lappend ports [get_full_name $port]
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        error "the SE pin of [get_full_name $gate] is driven through [get_full_name [get_cells -of_objects $driver]], not from a port"
      }
      set pin $inputs
    }
  }
  return [lsort -unique $ports]
}

proc flat::at_mean_arrival {clock} {
  variable cases
  variable gate_ports
  set held {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    dict set held [sta::get_full_name $pin] 1
  }
  set lifted {}
  foreach {value objects} $cases {
    set ports [lmap object $objects { expr {[get_full_name $object] in $gate_ports ? $object : [continue]} }]
    if {[llength $ports]} {
      unset_case_analysis $ports
      lappend lifted $value $ports
    }
  }
  # The arrivals are read while the case analysis is lifted, since setting it again leaves them stale.
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {![dict exists $held $label]} continue
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off $label $pin]
  }
  foreach {value ports} $lifted {
    set_case_analysis $value $ports
  }
  if {![dict size $means]} {
    return [list -clock $name]
  }
  if {![llength $ranked]} {
    error "no register of $name keeps its clock under the mode's case analysis"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "reference %s: mean over %d registers, %d of them clocked under the case analysis" $name \
    [dict size $pins] [dict size $held]]
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}

# The helper is defined by the project SDC itself, so it is replaced once that SDC has sourced it.
proc flat::replace_helper {command code result op} {
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::flat::signoff_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::flat::signoff_at_mean_arrival
    interp alias {} ::at_mean_arrival {} ::flat::at_mean_arrival
  }
}
trace add execution ::source leave flat::replace_helper
set flat::gate_ports [flat::find_gate_ports]
puts "clock gates' SE pins are driven from: $flat::gate_ports"

flat::run $::env(SDC_FILE)

# CLOCK TREE
# The helper that picks the reference pins propagates every clock, so the copy says so itself.
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    lappend propagated [get_name $clock]
  }
}

# REFERENCE PINS
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lappend references "# $clock counts from $label, the register nearest the mean clock arrival at SS, TT and FF over every"
  lappend references "# register, those behind clock gates included, as sign-off takes it."
  puts "reference $clock $label"
}

# OUTPUT
set stream [open $::env(OUT) w]
puts $stream "# Generated by scripts/handoff_sdc.tcl from $::env(SDC_FILE) on the routed $::env(DESIGN) with its"
puts $stream "# sign-off parasitics at SS, TT and FF. It reads no other file. Do not edit; run make handoff again."
puts $stream [join $references \n]
puts $stream ""
puts $stream [join $flat::out \n]
if {[llength $propagated]} {
  puts $stream ""
  puts $stream "# CLOCK TREE"
  puts $stream "# The port budgets count from the reference pins of the built tree, so the clocks are propagated."
  puts $stream "set_propagated_clock \[get_clocks {$propagated}\]"
}
close $stream

# The effective constraints of this session, for the comparison with the copy.
write_sdc -no_timestamp $::env(OUT_EFFECTIVE)
puts "flattened $::env(SDC_FILE): [llength $flat::out] lines"
