# LOOKUP R3 REGION
# The R3 registers of the lookup lanes are held at the east edge of the west band, in the middle of
# the lookup half. The long wires to the lookup copies then come after R3, in the SRAM stage that
# the stage balance leaves out, and add hold margin at the SRAM inputs. The placer keeps other cells
# out of a region, so the box is only as large as these registers need.
set right [expr {int(round(($set0_x - $macro_halo) * $dbu))}]
set left [expr {$right - int(round($r3_box_width * $dbu))}]
set middle [expr {[$core yMin] + [$core dy] / 4}]
set half_height [expr {int(round($r3_box_height * $dbu / 2))}]
set region [odb::dbRegion_create $block lookup_r3]
odb::dbBox_create $region $left [expr {$middle - $half_height}] $right [expr {$middle + $half_height}]
set group [odb::dbGroup_create $region lookup_r3]
set registers {}
foreach pattern [dict get $lookup_stages R3] {
  lappend registers {*}[get_cells $pattern]
}
foreach register $registers {
  $group addInst [sta::sta_to_db_inst $register]
}
puts "lookup R3: [llength $registers] registers in the west band"
