# SESSION OF ONE CORNER
# The hand-off's whole netlist with its joined SPEF, or the top alone with the tile's views and the
# parasitics of the top's sign-off run, as that run times it.
set corner $::env(CORNER)
set mode $::env(MODE)
set session $::env(SESSION)
define_corners $corner
foreach lib $::env(LIBS_$corner) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design dmod_top
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(HANDOFF)/sdc/dmod_top.$mode.sdc
source /opt/signoff/sdc.tcl

# REFERENCE REGISTERS
# Each mode's SDC names one register for clk_core's port budgets, picked with all corners loaded. A
# session of one corner, as sign-off has, counts from the register nearest that corner's mean.
proc reference_pin {path} {
  set sdc [open $path]
  set text [read $sdc]
  close $sdc
  if {![regexp {set_input_delay -clock clk_core -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> pin]} {
    error "$path names no reference pin for clk_core"
  }
  return $pin
}

set clock_tree_built 1
lassign [::clock_arrival::measure clk_core] - pins means
if {![dict exists $means $corner]} {
  error "no register of clk_core has a clock arrival at $corner"
}
set sinks {}
dict for {pin corners} $pins {
  dict set sinks [get_full_name $pin] [dict get $corners $corner]
}
set mean [dict get $means $corner]
set nearest ""
dict for {pin latency} $sinks {
  if {$nearest eq "" || abs($latency - $mean) < abs([dict get $sinks $nearest] - $mean)} {
    set nearest $pin
  }
}
# A clock gate whose SE pin is held at 1 passes no edge in this timer, so in the shift mode the registers
# behind the gates have no arrival and stay out of the mean.
set registers [llength [all_registers -edge_triggered]]
puts [format "ARRIVAL %s %s %s: mean of %d of %d registers %.2f ps, nearest %s %.2f ps" $session $mode $corner \
  [dict size $sinks] $registers [expr {$mean * 1e12}] $nearest [expr {[dict get $sinks $nearest] * 1e12}]]

# The top's sign-off run names its own register in its audit SDC of the mode and corner.
proc audit_reference {path} {
  set sdc [open $path]
  set text [read $sdc]
  close $sdc
  if {![regexp {set_input_delay \S+ -clock \[get_clocks \{clk_core\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> pin]} {
    error "$path names no reference pin for clk_core"
  }
  return $pin
}

set references [list func [reference_pin $::env(HANDOFF)/sdc/dmod_top.func.sdc] \
  shift [reference_pin $::env(HANDOFF)/sdc/dmod_top.shift.sdc] sign-off [audit_reference $::env(AUDIT_SDC)]]
foreach {source pin} $references {
  if {![dict exists $sinks $pin]} {
    error "reference pin $pin ($source) is no register of clk_core at $corner"
  }
  set latency [dict get $sinks $pin]
  puts [format "ARRIVAL %s %s %s: %s reference %s %.2f ps, %+.2f ps from the mean" $session $mode $corner $source $pin \
    [expr {$latency * 1e12}] [expr {($latency - $mean) * 1e12}]]
}
puts [format "ARRIVAL %s %s %s: hold %.2f ps" $session $mode $corner [expr {[sta::worst_slack_scene $corner min] * 1e12}]]

# The same count with scan_en left free, which opens the clock gates to the timer again.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  lassign [::clock_arrival::measure clk_core] - pins means
  puts [format "ARRIVAL %s %s %s: with scan_en free, mean of %d registers %.2f ps" $session $mode $corner \
    [dict size $pins] [expr {[dict get $means $corner] * 1e12}]]
}
