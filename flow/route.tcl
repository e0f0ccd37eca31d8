source [file join [file dirname [info script]] back_session.tcl]
set ::clock_tree_built 1
open_stage $out_dir/cts.odb
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set start [clock seconds]
# A route that ends with overflow stops the stage, with its database kept for the congestion map
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  puts "global route failed: $message"
  write_db $out_dir/route_congested.odb
  error "global route overflows: see $report_dir/congestion.rpt"
}
set global_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
stage_report global_route [list "global_route_seconds $global_seconds" \
  "edges_over_adjusted_capacity [report_entries $report_dir/congestion.rpt]"]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup
# A later release may leave hold to the ECO stage, which repairs it on extracted wires
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
stage_report global_route_repaired [list "edges_over_adjusted_capacity [report_entries $report_dir/congestion_repaired.rpt]"]

# ANTENNAS
# The kit's LEF has no antenna rules, so the check finds nothing by construction
set antennas [check_antennas -report_file $report_dir/antennas.txt]
puts "antenna violations: $antennas"

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set detail_seconds [expr {[clock seconds] - $start}]
detailed_route -check_only -output_drc $report_dir/route_drc_final.rpt -verbose 0
set violations [report_entries $report_dir/route_drc_final.rpt]

# FILL AND SUPPLIES
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# SAVE
# Before extraction, which drops the router's patches
save_stage route

# REPORTS
set wiring [check_wiring]
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_report route [list "detail_route_seconds $detail_seconds" "router_violations $violations" \
  "antenna_violations $antennas" "wiring_faults $wiring"]
