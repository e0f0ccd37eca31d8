source flow/back_session.tcl
set ::clock_tree_built 1
open_stage $::env(RELEASE_DB)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CHANGE
# A register of the lookup pipeline's first stage is copied into a spare flop in metal alone: the
# group nearest the register buffers the register's output into its first flop's D, which leaves
# the tie-low. The group's gate is already enabled from its tie-high, and the flop's QN stays on its
# scan link alone, so the function does not change.
set rehearsal_register {lkp_test_r0[0]$_DFFE_PP_}
set register ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $rehearsal_register} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no register matches $rehearsal_register"
}
set source [[$register findITerm QN] getNet]
lassign [$register getLocation] register_x register_y
set group ""
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}\\d+)_[lindex $spare_gate 0]\$" [$inst getName] -> name]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $register_x, $y - $register_y) / $dbu}]
  if {$group eq "" || $distance < [lindex $group 1]} {
    set group [list $name $distance]
  }
}
lassign $group group distance
puts [format "register %s, net %s; group %s, %.1f um away" [$register getName] [$source getName] $group $distance]

set buffer [$block findInst ${group}_buf0]
set flop [$block findInst ${group}_[lindex $spare_flops 0]]
set low_net [$block findNet ${group}_low]
set touched [list $source $low_net]

# the spares' dont_touch is lifted for the change and set again after it
foreach object [list $buffer $low_net] {
  $object setDoNotTouch 0
}
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $source
set data [odb::dbNet_create $block eco_rehearsal_d]
[$buffer findITerm Y] connect $data
[$flop findITerm D] disconnect
[$flop findITerm D] connect $data
lappend touched $data

foreach object [list $buffer $low_net] {
  $object setDoNotTouch 1
}

# ROUTE THE TOUCHED NETS AGAIN
# No cell is added, moved or resized, so the base layers and the fill stay as they are
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_rehearsal.rpt
detailed_route -output_drc $report_dir/rehearsal_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/rehearsal_drc_final.rpt -verbose 0
set violations [report_entries $report_dir/rehearsal_drc_final.rpt]
global_connect
check_supplies

# SAVE
# As the ECO stage's database, so that the finish stage streams it out
save_stage eco

# REPORTS
set wiring [check_wiring]
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_report rehearsal [list "register [$register getName]" "group $group" "touched_nets [llength $touched]" \
  "router_violations $violations" "wiring_faults $wiring"]
set file [open $out_dir/rehearsal.txt w]
puts $file "register [$register getName]"
puts $file "source_net [$source getName]"
puts $file "group $group"
puts $file "flop [$flop getName]"
puts $file "flop_qn [[[$flop findITerm QN] getNet] getName]"
close $file
if {$violations || $wiring} {
  error "$violations router violations and $wiring wiring faults after the change"
}
