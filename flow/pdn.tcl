set input_db scan/scan.odb
source [file dirname [info script]]/load.tcl
set stage_dir $results/pdn

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers -starts_with POWER
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connection $grid_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]

# Each tile's M6 pins are joined from the M7 straps that run over it.
if {"dmod_tile" in $masters} {
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dmod_tile -halo $macro_halo
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# The SRAMs' supply pins run across them on M4, and the macro grid's straps join them to the core's M6.
if {"fakeram_256x64" in $masters} {
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo $macro_halo
  foreach strap $sram_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# RESULTS
write_db $stage_dir/pdn.odb
