set input_db final/$::env(DESIGN_NAME).odb
set corner $::env(CORNER)
set clock_tree_built 1

# The driving cell of the clock port would enter every arc of the view and hide hold at the top, so
# the constraints are read here without it.
proc set_driving_cell {args} {}
source [file dirname [info script]]/load.tcl
set stage_dir $results/abstract
file mkdir $stage_dir

# VIEWS
# Each corner is written in a session of its own, since a session with several corners gives every view
# the clock-to-output of the slowest.
read_spef $results/final/$design.spef
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}

# KEEP-OUT
# The abstract obstructs each occupied layer over the whole die, and the keep-out's own obstructions
# make every layer occupied, the pad layer too. The chip places its PLL in the keep-out and its bumps
# over the block, so each obstruction leaves the keep-out free and the pad layer, on which the block
# draws nothing, keeps none.
if {$corner eq "slow" && [info exists keepout_size]} {
  set lef_file [open $stage_dir/$design.lef]
  set lines [split [read $lef_file] \n]
  close $lef_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  lassign $keepout_size keepout_width keepout_height
  set free_x [expr {$die_x - $keepout_width}]
  set free_y [expr {$die_y - $keepout_height}]
  set whole [format "RECT  0 0 %g %g ;" $die_x $die_y]
  set edited {}
  set layer ""
  set in_obs 0
  set cut 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
      if {$layer eq "Pad"} {
        continue
      }
    } elseif {$in_obs && $text eq $whole} {
      if {$layer eq "Pad"} {
        continue
      }
      lappend edited [format "     RECT  0 0 %g %g ;" $free_x $die_y]
      lappend edited [format "     RECT  %g 0 %g %g ;" $free_x $die_x $free_y]
      incr cut
      continue
    }
    lappend edited $line
  }
  if {!$cut} {
    error "no whole-die obstruction in $stage_dir/$design.lef to clear the keep-out from"
  }
  set lef_file [open $stage_dir/$design.lef w]
  puts -nonewline $lef_file [join $edited \n]
  close $lef_file
  puts "keep-out cleared from the obstructions of $cut layers"
}
