source [file join [file dirname [info script]] back_session.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
set ::clock_tree_built 1
open_stage $out_dir/route.odb
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set start [clock seconds]

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $extraction_rules -for_timing
set setup_before {}
foreach {scene setting} $scenes {
  foreach clock {clk_core clk_fab} {
    dict set setup_before $scene $clock [lindex [clock_slack $clock $scene max] 0]
  }
}

# CELLS BEFORE THE REPAIR
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] $nets]
}

# HOLD REPAIR AT BOTH CORNERS
# The tool layer may give options of the router's own (ECO_HOLD_OPTIONS) that pad only the ends
# under the margin. Without them the repair also pads ends above it: 1,597 buffers on this
# database, against 129.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(ECO_HOLD_OPTIONS)

# NEW, RESIZED AND REMOVED CELLS
set changed_cells {}
set touched_nets {}
set current_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current_cells $name 1
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
  dict set changed_cells $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
set removed_cells 0
dict for {name before} $cells_before {
  if {[dict exists $current_cells $name]} continue
  incr removed_cells
  foreach net [lindex $before 2] {
    dict set touched_nets $net 1
  }
}
puts "eco: [dict size $changed_cells] new or resized cells, $removed_cells removed, [dict size $touched_nets] nets touched"

# LEGALIZE THE CHANGED CELLS
# Every other cell is locked for the legalizer and gets its own status back afterwards
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 1]
  }
}
check_placement -verbose

# ROUTE THE TOUCHED NETS AGAIN
dict for {name -} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
set detail_start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt -verbose 0
set violations [report_entries $report_dir/eco_drc_final.rpt]
# The kit's LEF has no antenna rules, so the check finds nothing by construction
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]

# FILL AND SUPPLIES
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
set eco_seconds [expr {[clock seconds] - $start}]

# SAVE
# Before extraction, which drops the router's patches
save_stage eco

# REPORTS
set wiring [check_wiring]
extract_parasitics -ext_model_file $extraction_rules -for_timing
set setup_lines {}
set setup_losses 0
set hold_misses 0
foreach {scene setting} $scenes {
  foreach clock {clk_core clk_fab} {
    set before [dict get $setup_before $scene $clock]
    set after [lindex [clock_slack $clock $scene max] 0]
    lappend setup_lines [format "setup_before_after %-9s %-9s %s %s" $scene $clock [format_slack $before] [format_slack $after]]
    if {[string is double -strict $before] && $after < $before - $eco_setup_tolerance && $after < $eco_setup_floor} {
      incr setup_losses
    }
    incr hold_misses [lindex [clock_slack $clock $scene min] 2]
  }
}
stage_report eco [concat [list "eco_seconds $eco_seconds" "detail_route_seconds $detail_seconds" \
  "changed_cells [dict size $changed_cells]" "removed_cells $removed_cells" "touched_nets [dict size $touched_nets]" \
  "router_violations $violations" "antenna_violations $antennas" "wiring_faults $wiring"] $setup_lines]

# STAGE CHECKS
if {$violations || $wiring} {
  error "$violations router violations and $wiring wiring faults after the ECO"
}
if {$setup_losses} {
  error "setup lost over $eco_setup_tolerance ps in $setup_losses scene and clock pairs: see $report_dir/eco.txt"
}
if {$hold_misses} {
  error "hold still fails after the ECO ($hold_misses ends over all scenes): see $report_dir/eco.txt"
}
