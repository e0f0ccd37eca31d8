source flow/settings.tcl
source flow/checks.tcl
source lp/settings.tcl
source lp/release_1_1_floorplan.tcl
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

# SRAM CLOCK GATES
# The ten gates are the one place where the large gate cell is allowed: the flow's repairs leave them as they are
set sram_gates [get_cells -hierarchical $sram_gate_pattern]
if {[llength $sram_gates] != 10} {
  error "expected 10 SRAM clock gates, found [llength $sram_gates]"
}
foreach gate $sram_gates {
  if {[get_property $gate ref_name] ne $sram_gate_master} {
    error "[get_full_name $gate] is [get_property $gate ref_name], not $sram_gate_master"
  }
}
set_dont_touch $sram_gates

# OUTLINE
# Release 1.1's die and core, so that the rows, macros, taps and grid come out as they were
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
initialize_floorplan -site $site \
  -die_area [lmap value $release_die { expr {double($value) / $dbu} }] \
  -core_area [lmap value $release_core { expr {double($value) / $dbu} }]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %s, core %s (release 1.1)" $release_die $release_core]

# MACROS
source flow/macros.tcl
check_macros

# PINS
# Every port keeps release 1.1's shape and place, the scan ports too
set placed 0
foreach {name status layer x1 y1 x2 y2} $release_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "release 1.1 has a port $name that the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place in release 1.1"
  }
}
puts "pins: $placed shapes from release 1.1"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/power.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# LOOKUP LANE REGION
source flow/regions.tcl
global_connect
check_supplies

# SAVE
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
