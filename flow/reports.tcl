# Timing reports and figures of a stage: setup at the slow corner, hold at the fast one, and the
# figures at each corner of the session, one a line as name and value.
proc write_reports {stage_dir} {
  foreach corner $::env(REPAIR_CORNERS) {
    report_clock_skew -corner $corner -digits 1 > $stage_dir/skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $stage_dir/latency_$corner.rpt
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
  write_figures $stage_dir/figures.rpt
}

proc write_figures {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach corner $::env(REPAIR_CORNERS) {
    puts $out [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $out [format "setup_tns_ps_%s %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $out [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
    puts $out [format "hold_tns_ps_%s %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
  }

  # Taps and fill are left out. Macros count only in the utilization.
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $out "cells $cells"
  puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  close $out
}

# The router's report of what is left holds one entry per violation, none when the route is clean.
proc violation_count {path} {
  set report [open $path]
  set text [read $report]
  close $report
  set count [regexp -all -nocase -line {violation type} $text]
  if {!$count && [string trim $text] ne ""} {
    error "$path holds no entry that can be counted"
  }
  return $count
}
