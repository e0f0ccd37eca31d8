# QUERIES
# Set and bank of an instance, from the indices in its name (set*4+bank, or set then bank)
proc macro_index {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {[llength $numbers] >= 2} {
    return [expr {[lindex $numbers end-1] * 4 + [lindex $numbers end]}]
  }
  return [lindex $numbers 0]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [macro_index [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Stacks macros from the north edge of the core, spread evenly
proc place_column {insts x orient} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set top [expr {double([$core yMax]) / $dbu}]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
  }
  set gap [expr {($top - $bottom - $height) / ([llength $insts] + 1)}]
  if {$gap < 2.0 * $::macro_halo} {
    error "the core is too short for a column of [llength $insts] macros: $gap um between them"
  }
  set y $top
  foreach inst $insts {
    set y [expr {$y - $gap - double([[$inst getMaster] getHeight]) / $dbu}]
    set row_y [expr {floor(($y - $bottom) / $::row_height) * $::row_height + $bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# COLUMNS
# Count banks sit in two columns with the update units and the smoothing engine between them.
# The fakeram pins are all on its west edge, so set 0 is mirrored to face east (MY) and set 1
# faces west (R0). The two lookup copies form a third column facing west, toward the byte select.
set count_banks [macros_of $count_bank_master]
set lookup_copies [macros_of $lookup_copy_master]
if {[llength $count_banks] != 8 || [llength $lookup_copies] != 2} {
  error "expected 8 count banks and 2 lookup copies, found [llength $count_banks] and [llength $lookup_copies]"
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_span [expr {double([$core dx]) / $dbu}]
set bank_width [expr {double([[[lindex $count_banks 0] getMaster] getWidth]) / $dbu}]
set copy_width [expr {double([[[lindex $lookup_copies 0] getMaster] getWidth]) / $dbu}]
set set0_x [expr {$core_left + $west_band_share * $core_span}]
set set1_x [expr {$set0_x + $bank_width + $update_channel_share * $core_span}]
set copy_x [expr {$set1_x + $bank_width + $lookup_channel_share * $core_span}]
set east_strip [expr {$core_left + $core_span - $copy_x - $copy_width}]
if {$east_strip < 14.0} {
  error "the flag strip east of the lookup copies is only $east_strip um wide"
}
foreach column [list [list $set0_x MY [lrange $count_banks 0 3]] \
                     [list $set1_x R0 [lrange $count_banks 4 7]] \
                     [list $copy_x R0 $lookup_copies]] {
  lassign $column x orient insts
  set x [expr {round(($x - $core_left) / $site_width) * $site_width + $core_left}]
  place_column $insts $x $orient
}

# KEEP-OUTS
foreach inst [concat $count_banks $lookup_copies] {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
