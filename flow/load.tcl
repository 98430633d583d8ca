source [file dirname [info script]]/$::env(DESIGN_NAME).tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DESIGN
if {[info exists input_db]} {
  read_db $results/$input_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $results/synth/netlist.v
  link_design $design
}

# CONSTRAINTS
# A constraint that names nothing is only a warning in the timer, so the stage stops on it here.
proc read_constraints {} {
  with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
  puts -nonewline $sdc_log
  set unmatched [regexp -all -line {not found} $sdc_log]
  if {$unmatched} {
    error "$unmatched names of the constraints match nothing"
  }
}
read_constraints

# The port budgets count from the register nearest the mean clock arrival, which moves with the
# wires. Read before the parasitics, they took a register 6 ps off sign-off's reference, and the
# layout's hold repair then left an input path 2.0 ps short at SS (run signoff-8). Every stage
# after the tree reads them again once its parasitics are in.
proc read_port_budgets {} {
  set ::clock_tree_built 1
  read_constraints
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extraction of the routed level. The layout's extractor looks five layers up and down by default, and
# so read M2 wires 26% and M3 wires 11% heavier than sign-off's extraction of the same DEF, mostly as
# capacitance to ground. On the top's spine that read hold on scan links up to 8.2 ps better than
# sign-off (run correlation-3). A level that sets extraction_context_depth looks that far instead.
proc extract_routed {} {
  set options {}
  if {[info exists ::extraction_context_depth]} {
    set options [list -context_depth $::extraction_context_depth]
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$options
}

# A level that lists the kit's delay cells repairs setup first without them, then hold with them. They
# carry a fractional drive and so fall under the platform's bar, but one takes the place of two to four
# buffers on a hold path. Options for a stage's hold repair come from the level's hold_options.
proc repair_setup_and_hold {stage} {
  if {![info exists ::hold_cells]} {
    repair_timing -setup_margin $::setup_margin -hold_margin $::hold_margin
    return
  }
  set options {}
  if {[info exists ::hold_options] && [dict exists $::hold_options $stage]} {
    set options [dict get $::hold_options $stage]
  }
  repair_timing -setup -setup_margin $::setup_margin
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin {*}$options
  set_dont_use $::hold_cells
}

# Slew, capacitance and fanout, and long nets where the level bounds their length. A net that no
# timed path reaches has no slew in the layout's timer, but sign-off still judges its slew.
proc repair_nets {} {
  if {[info exists ::max_wire_length]} {
    repair_design -max_wire_length $::max_wire_length
  } else {
    repair_design
  }
}
