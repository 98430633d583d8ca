read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# UNITS
# A register keeps its module's path in its name. A gate of the flat synthesis or a repair cell is
# counted with the unit of the first named cell that its output reaches, at most eight cells on.
proc unit_of_name {name} {
  set parts [split [string map {\\ {}} $name] /.]
  if {[llength $parts] < 2} {
    return {}
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_feeder" && [llength $parts] > 2} {
    append unit /[lindex $parts 1]
  }
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

proc loads_of {inst} {
  set loads {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    foreach port [$net getBTerms] {
      lappend loads $port
    }
  }
  return $loads
}

set unit_cache [dict create]
proc unit_of {inst depth} {
  global unit_cache
  set name [$inst getName]
  if {[dict exists $unit_cache $name]} {
    return [dict get $unit_cache $name]
  }
  set unit [unit_of_name $name]
  if {$unit eq "" && $depth < 8} {
    foreach load [loads_of $inst] {
      if {[string match *dbBTerm* $load]} {
        set unit ports
        break
      }
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        set unit [expr {[[$next getMaster] getName] eq "dmod_tile" ? "tile pins" : "sram pins"}]
        break
      }
      set unit [unit_of $next [expr {$depth + 1}]]
      if {$unit ne ""} {
        break
      }
    }
  }
  if {$unit ne "" || $depth == 0} {
    dict set unit_cache $name $unit
  }
  return $unit
}

# HOLD CELLS
# The class of the path that a chain of hold cells sits on, from the pins at its two ends.
proc chain_end {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set loads [loads_of $inst]
    set next {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        return [list port [$load getName]]
      }
      set cell [$load getInst]
      if {[string match hold* [$cell getName]]} {
        set next $cell
        continue
      }
      return [list pin $load]
    }
    if {$next eq ""} {
      return {none {}}
    }
    set inst $next
  }
  return {none {}}
}

proc chain_start {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set driver {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
          }
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set cell [$driver getInst]
    if {![string match hold* [$cell getName]]} {
      return [list pin $driver]
    }
    set inst $cell
  }
  return {none {}}
}

proc hold_class {inst} {
  lassign [chain_end $inst] end_kind end
  lassign [chain_start $inst] start_kind start
  if {$end_kind eq "port" || $start_kind eq "port"} {
    return ports
  }
  if {$end_kind eq "pin"} {
    set cell [$end getInst]
    set master [$cell getMaster]
    if {[$master getName] eq "dmod_tile"} {
      return [expr {[string match scan_in* [[$end getMTerm] getName]] ? "to tile scan in" : "to tile pins"}]
    }
    if {[$master isBlock]} {
      return "to sram pins"
    }
    if {[[$end getMTerm] getName] eq "SI"} {
      return "scan SI"
    }
  }
  if {$start_kind eq "pin"} {
    set master [[$start getInst] getMaster]
    if {[$master getName] eq "dmod_tile"} {
      return [expr {[string match scan_out* [[$start getMTerm] getName]] ? "from tile scan out" : "from tile pins"}]
    }
    if {[$master isBlock]} {
      return "from sram pins"
    }
  }
  return functional
}

# CELLS
# One line a cell: name, master, area in um2, unit and, for a hold cell, the class of its path. Taps,
# fill, SRAMs and tiles are left out.
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set class {}
  if {[string match hold* $name]} {
    set class [hold_class $inst]
  }
  set unit [unit_of $inst 0]
  if {$unit eq ""} {
    set unit other
  }
  puts $out [join [list $name [$master getName] [format %.5f $area] $unit $class] \t]
}
close $out
