source flow/settings.tcl
source flow/checks.tcl
source memories/settings.tcl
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
set sram_gates [get_cells -hierarchical $sram_gate_pattern]
if {[llength $sram_gates] != $sram_gate_total} {
  error "expected $sram_gate_total SRAM clock gates, found [llength $sram_gates]"
}
foreach gate $sram_gates {
  if {[get_property $gate ref_name] ne $sram_gate_master} {
    error "[get_full_name $gate] is [get_property $gate ref_name], not $sram_gate_master"
  }
}
set_dont_touch $sram_gates

# OUTLINE
# Release 1.5's die and core, so that its rows, pins and M9 stripes come out as they were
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
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts [format "outline: die %s, core %s (release 1.5)" $release_die $release_core]

# MACROS
# Found by master and ordered by the indices in their names: set, bank and half for the count banks,
# copy and quarter for the lookup copies
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  set found [lsort -command {apply {{a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
      if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
  }}} $found]
  return [lmap entry $found { lindex $entry 1 }]
}
set count_banks [macros_of $count_bank_master]
set lookup_copies [macros_of $lookup_copy_master]
if {[llength $count_banks] != 16 || [llength $lookup_copies] != 8} {
  error "expected 16 count-bank and 8 lookup-copy macros, found [llength $count_banks] and [llength $lookup_copies]"
}
set bank_width [expr {double([[[lindex $count_banks 0] getMaster] getWidth]) / $dbu}]
set copy_width [expr {double([[[lindex $lookup_copies 0] getMaster] getWidth]) / $dbu}]

# COLUMNS
# West band, count-bank set 0 facing east, update channel, set 1 facing west, lane 0's copy facing
# east with its back against set 1's, lookup channel, lane 1's copy facing west, flag strip
proc on_site {x} {
  expr {round(($x - $::core_left) / $::site_width) * $::site_width + $::core_left}
}
set set0_x [on_site [expr {$core_left + $west_band_width + $macro_halo}]]
set set1_x [on_site [expr {$set0_x + $bank_width + 2 * $macro_halo + $update_channel_width}]]
# The halos of set 1 and lane 0's copy meet, so that the two columns leave no strip between them
set copy0_x [expr {[on_site [expr {$set1_x + $bank_width + 2 * $macro_halo}]] - $site_width}]
set copy1_x [on_site [expr {$copy0_x + $copy_width + 2 * $macro_halo + $lookup_channel_width}]]
set east_strip [expr {$core_right - $copy1_x - $copy_width - $macro_halo}]
if {$east_strip < 6.0} {
  error "the flag strip east of the lookup copies is only $east_strip um wide"
}
puts [format "columns at %.3f, %.3f, %.3f and %.3f um; flag strip %.2f um" $set0_x $set1_x $copy0_x $copy1_x $east_strip]

# Groups of a column (a count bank's pair, or one quarter) from north to south, spread evenly with
# the end groups flush with the core's edges. Macro pins must stand on M4 tracks, so each macro's y is
# rounded to the track pitch, the upper macro of a pair away from the lower one.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]
proc on_track {y direction} {
  set steps [expr {($y - $::core_bottom) / $::m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$::core_bottom + $steps * $::m4_pitch}
}
proc place_groups {groups x orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pair_gap [expr {$::pair_gap_rows * $::row_height}]
  set heights {}
  foreach group $groups {
    set height [expr {([llength $group] - 1) * $pair_gap}]
    foreach inst $group {
      set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
    }
    lappend heights [expr {$height + ([llength $group] - 1) * $::m4_pitch}]
  }
  set spare [expr {$::core_top - $::core_bottom - [tcl::mathop::+ {*}$heights]}]
  set gap [expr {$spare / ([llength $groups] - 1)}]
  if {$gap < 2 * $::macro_halo} {
    error "groups of the column at $x stand only $gap um apart"
  }
  set top $::core_top
  set last [lindex $groups end]
  foreach group $groups height $heights {
    set y [on_track [expr {$top - $height}] down]
    if {$group eq $last} {
      set y $::core_bottom
    }
    foreach inst $group {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
      set y [on_track [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $pair_gap}] up]
    }
    set top [expr {$top - $height - $gap}]
  }
}
proc pairs {insts} {
  lmap {lower upper} $insts { list $lower $upper }
}
place_groups [pairs [lrange $count_banks 0 7]] $set0_x MY
place_groups [pairs [lrange $count_banks 8 15]] $set1_x R0
place_groups [lmap inst [lrange $lookup_copies 0 3] { list $inst }] $copy0_x MY
place_groups [lmap inst [lrange $lookup_copies 4 7] { list $inst }] $copy1_x R0
check_macros
foreach inst [concat $count_banks $lookup_copies] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] stands outside the core"
  }
}

# KEEP-OUTS
# The halos overlap between the macros of a pair, so the row between them stays empty
foreach inst [concat $count_banks $lookup_copies] {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The column of set 1 and lane 0's copy is 33 um wide with its halos, and the gaps between its macros
# lie up to 20 um from the nearest logic region, where the spare groups stand: they hold no cells. The
# rows that cross the column are cut at its edges, so that no tap or endcap stands in it.
set merged_left [expr {int(round(($set1_x - $macro_halo) * $dbu))}]
set merged_right [expr {int(round(($copy0_x + $copy_width + $macro_halo) * $dbu))}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $merged_left || [$box xMin] >= $merged_right} continue
  set site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set name [$row getName]
  set right_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($merged_left - $row_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x + (($merged_right - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {($right_end - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
  incr cut
}
odb::dbBlockage_create $block $merged_left [$core yMin] $merged_right [$core yMax]
puts "rows cut at the column of set 1 and lane 0's copy: $cut"

# PINS
# Every port keeps release 1.5's shape and place, the scan ports too
set placed 0
foreach {name status layer x1 y1 x2 y2} $release_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "release 1.5 has a port $name that the netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place in release 1.5"
  }
}
puts "pins: $placed shapes from release 1.5"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source memories/power.tcl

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
