# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Release 1.5's grid with the M8 straps of the settings; M9 is the block's supply pins and stays as
# it was
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width pitch
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4.0}] -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules of the kit, so the cuts are spread
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Dense M5 straps cross the M4 supply pins of every block instance; the masters are found by query
set macro_masters {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[[$inst getMaster] getName] ni $macro_masters} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
}
if {$macro_count != [llength $count_banks] + [llength $lookup_copies]} {
  error "the grid found $macro_count macros"
}
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo -grid_over_boundary
lassign $macro_strap_m5 width pitch
add_pdn_stripe -grid macro_grid -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 2.0}]
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
# M7 straps over the macro columns, between the core's M6 and M8 straps
if {[info exists macro_strap_m7]} {
  lassign $macro_strap_m7 width pitch
  add_pdn_stripe -grid macro_grid -layer M7 -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
  add_pdn_connect -grid macro_grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid macro_grid -layers {M7 M8}
}

pdngen
