# Placed timing at the slow corner, per clock and per lookup stage
set report_dir $out_dir/reports
file mkdir $report_dir

# SLACK PER CLOCK
set summary [open $report_dir/placed_timing.txt w]
puts $summary [format "%-10s %10s %10s %12s %10s" clock worst_ps wns_ps tns_ps failing]
foreach clock {clk_core clk_fab} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  set least [sta::time_sta_ui [[lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]]
  puts $summary [format "%-10s %10.1f %10.1f %12.1f %10d" $clock $least $worst $total $failing]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/placed_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/placed_ends.txt

# LOOKUP STAGES
# Worst register-to-register path between stages of the lookup lanes: its arrival at the capturing
# register (clock to output and logic, derated) and its slack
set stages [open $report_dir/lookup_stages.txt w]
puts $stages [format "%-8s %8s %8s %10s %9s  %s" stage from_regs to_regs arrival_ps slack_ps "start -> end"]
set names [dict keys $lookup_stages]
foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
  set starts {}
  foreach pattern [dict get $lookup_stages $from] {
    lappend starts {*}[get_cells -quiet $pattern]
  }
  set ends {}
  foreach pattern [dict get $lookup_stages $to] {
    lappend ends {*}[get_cells -quiet $pattern]
  }
  if {![llength $starts] || ![llength $ends]} {
    error "stage $from -> $to: no registers match [dict get $lookup_stages $from] or [dict get $lookup_stages $to]"
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "stage $from -> $to: no timed path"
  }
  set end [lindex $paths 0]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set slack [sta::time_sta_ui [$end slack]]
  set start_pin [get_full_name [$end startpoint]]
  set end_pin [get_full_name [[$end path] pin]]
  puts $stages [format "%-8s %8d %8d %10.1f %9.1f  %s -> %s" "$from->$to" [llength $starts] [llength $ends] $arrival $slack $start_pin $end_pin]
}
close $stages

# AREA AND THRESHOLD VOLTAGES
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [[ord::get_db_block] getDieArea]
set usage [open $report_dir/placed_area.txt w]
puts $usage [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $usage [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $usage [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts $usage [format "cells %d" $cells]
puts $usage [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $usage
foreach file {placed_timing.txt lookup_stages.txt placed_area.txt} {
  puts [read [open $report_dir/$file]]
}
