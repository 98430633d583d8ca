# LIBRARIES AND DESIGN
set corners {SS TT FF}
set reading $::env(READING)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF)/netlist/dmod_top.v
link_design dmod_top
set copies [lmap cell [get_cells *] { expr {[get_property $cell is_hierarchical] ? [get_full_name $cell] : [continue]} }]
puts "READING $reading copies [llength $copies]"

# PARASITICS
# name_path is release 1.0's check (each level under the corner's name, the tile once a copy with -path),
# corner_path the same files with -corner alone, and joined the one SPEF of the whole design a corner.
foreach corner $corners {
  switch $reading {
    name_path {
      read_spef -name $corner -corner $corner $::env(TOP_RUN)/parasitics/$corner.spef
      foreach copy $copies {
        read_spef -name $corner -corner $corner -path $copy $::env(TILE_RUN)/parasitics/$corner.spef
      }
    }
    corner_path {
      read_spef -corner $corner $::env(TOP_RUN)/parasitics/$corner.spef
      foreach copy $copies {
        read_spef -corner $corner -path $copy $::env(TILE_RUN)/parasitics/$corner.spef
      }
    }
    joined {
      read_spef -corner $corner $::env(HANDOFF)/spef/dmod_top_$corner.spef
    }
    default {
      error "unknown READING $reading"
    }
  }
}
read_sdc $::env(HANDOFF)/sdc/dmod_top.$::env(MODE).sdc

# FIGURES
# The annotation report reads one set of parasitics: the default set, or the one of a name.
proc annotation {args} {
  if {[catch {with_output_to_variable report [list report_parasitic_annotation {*}$args]} message]} {
    return "unreadable ($message)"
  }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> none part]} {
    return "unreadable"
  }
  return "unannotated $none partial $part"
}
puts "READING $reading default set: [annotation]"
foreach corner $corners {
  puts "READING $reading set $corner: [annotation -name $corner]"
}
foreach corner $corners {
  puts [format "READING %s %s setup %.2f hold %.2f" $reading $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
