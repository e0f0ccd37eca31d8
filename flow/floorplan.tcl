source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(THREADS)

# READ
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design kde_engine
read_constraints $::env(SDC_FUNC)
check_endpoints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
# The core holds the netlist's cells, the macros and the taps at the target utilization.
# Taps depend on the core width, so the size is found in a few rounds.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_area_total 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_area [expr {($cell_area + $macro_area + $tap_area_total) / $utilization}]
  # (w - 2m)(1.2 w - 2m) = core area, for the die width w
  set a $aspect_ratio
  set b [expr {-2.0 * $core_margin * (1.0 + $aspect_ratio)}]
  set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_width [expr {$die_width - 2.0 * $core_margin}]
  set core_height [expr {$aspect_ratio * $die_width - 2.0 * $core_margin}]
  set rows [expr {int($core_height / $row_height)}]
  # an endcap at each end of the four row pieces that the macro columns leave, and a tap in every other row
  set taps_per_row [expr {8 + ceil($core_width / $tap_distance) / 2.0}]
  set tap_area_total [expr {$rows * $taps_per_row * $tap_area}]
}
set sites [expr {int(round($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$aspect_ratio * $die_width}]
set bottom_margin [expr {($die_height - $core_height) / 2.0}]
set bottom_margin [expr {round($bottom_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $bottom_margin [expr {$core_margin + $core_width}] [expr {$bottom_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps about %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area $tap_area_total]

# MACROS
source [file join [file dirname [info script]] macros.tcl]
check_macros

# PINS
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] power.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# LOOKUP LANE REGION
# After the swap, which makes new instances of the flops
source [file join [file dirname [info script]] regions.tcl]
global_connect
check_supplies

# SAVE
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
