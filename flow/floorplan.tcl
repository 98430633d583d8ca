source [file dirname [info script]]/load.tcl
set stage_dir $results/floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A flat netlist keeps the dividers of its hierarchical names escaped, so names are compared without
# the escapes.
proc plain_name {inst} {
  string map {\\/ /} [$inst getName]
}

proc find_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# Instances of one master, by name pattern, in dictionary order.
proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Coordinate of one side of a placed instance, in microns.
proc edge_of {name side} {
  set box [[find_instance $name] getBBox]
  microns [$box [dict get {llx xMin lly yMin urx xMax ury yMax} $side]]
}

proc snap {value grid {rounding round}} {
  expr {[tcl::mathfunc::$rounding [expr {$value / $grid}]] * $grid}
}

# DIE AND ROWS
set site_width 0.054
set row_height 0.27
lassign $die_size die_width die_height
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + floor(($die_width - $core_margin - $core_llx) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height - $core_margin - $core_lly) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Macro origins go on a grid that is a whole number of sites and of M4 and M5 tracks.
set macro_grid 0.432
set spine_middle [expr {($core_lly + $core_ury) / 2}]

set tiles [instances_of dmod_tile u_tile_*]
if {[llength $tiles]} {
  set tile_master [[lindex $tiles 0] getMaster]
  set tile_width [microns [$tile_master getWidth]]
  set tile_height [microns [$tile_master getHeight]]
  set tile_pitch [expr {$tile_width + $channel_width}]
  set north_y [snap [expr {$spine_middle + $spine_width / 2}] $macro_grid]
  set south_y [snap [expr {$north_y - $spine_width - $tile_height}] $macro_grid ceil]
  set first_x [snap [expr {$core_llx + $west_column_width}] $macro_grid]
  foreach column {0 1 2 3} {
    set x [snap [expr {$first_x + $column * $tile_pitch}] $macro_grid]
    place_macro -macro_name [[find_instance u_tile_$column] getName] -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name [[find_instance u_tile_[expr {7 - $column}]] getName] -location [list $x $south_y] -orientation R180 -exact
  }
}

# Edge store: stacked along the west edge about the spine, pins turned east.
set edge_rams [instances_of fakeram_256x64 u_edge_store/*]
if {[llength $edge_rams]} {
  set ram_height [microns [[[lindex $edge_rams 0] getMaster] getHeight]]
  set y [snap [expr {$spine_middle + [llength $edge_rams] * $ram_height / 2 - $ram_height}] $macro_grid]
  foreach ram $edge_rams {
    place_macro -macro_name [$ram getName] -location [list [snap $core_llx $macro_grid ceil] $y] -orientation MY -exact
    set y [snap [expr {$y - $ram_height}] $macro_grid floor]
  }
}

# Dose buffer: two columns with their pin edges facing each other, stacked down from the keep-out.
set dose_rams [instances_of fakeram_256x64 u_dose_buffer/*]
if {[llength $dose_rams]} {
  set ram_master [[lindex $dose_rams 0] getMaster]
  set ram_width [microns [$ram_master getWidth]]
  set ram_height [microns [$ram_master getHeight]]
  set west_x [snap [expr {$core_urx - $east_column_width}] $macro_grid]
  set east_x [snap [expr {$core_urx - $ram_width}] $macro_grid floor]
  set half [expr {[llength $dose_rams] / 2}]
  set top_y [expr {$die_height - [lindex $keepout_size 1] - [lindex $macro_halo 1]}]
  foreach column [list [lrange $dose_rams 0 $half-1] [lrange $dose_rams $half end]] x [list $west_x $east_x] orient {MY R0} {
    set y [snap [expr {$top_y - $half * $ram_height}] $macro_grid floor]
    foreach ram $column {
      place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orient -exact
      set y [snap [expr {$y + $ram_height}] $macro_grid ceil]
    }
  }
}

foreach macro [concat $tiles $edge_rams $dose_rams] {
  $macro setPlacementStatus FIRM
}

# KEEP-OUT
# Nothing of this block may be drawn in the keep-out, on any layer. The rows are cut short at its edge,
# since taps and fill go into any row.
if {[info exists keepout_size]} {
  lassign $keepout_size keepout_width keepout_height
  set box [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
  set box_dbu [lmap value $box { expr {round($value * $dbu)} }]
  lassign $box_dbu keepout_llx keepout_lly
  create_blockage -region $box
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      odb::dbObstruction_create $block $layer {*}$box_dbu
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keepout_lly || [$row_box xMax] <= $keepout_llx} {
      continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_llx - [$row_box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
foreach group $pin_groups {
  lassign $group side layer span names
  lassign [subst $span] from to
  set ports {}
  foreach name $names {
    set found [get_ports -quiet $name]
    if {![llength $found]} {
      set found [get_ports -quiet "$name\[*\]"]
    }
    if {![llength $found]} {
      error "pin group on the $side edge: no port $name"
    }
    lappend ports {*}[lsort -dictionary [lmap port $found { get_full_name $port }]]
  }
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $side {
      bottom { set location [list $position 0] }
      top { set location [list $position $die_height] }
      left { set location [list 0 $position] }
      right { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# RESULTS
write_db $stage_dir/floorplan.odb
report_design_area > $stage_dir/area.rpt
