source flow/back_session.tcl
open_stage $out_dir/$::env(IR_STAGE).odb func

# STATIC DROP BEFORE DETAILED ROUTING, WITH THE MACROS' OWN POWER
# IR_STAGE names the database (placed or cts). The grid is fed over its M9 straps, which are the
# block's supply pins. Each macro draws the power that sign-off assumes for it (IR_MACRO_MW), and the
# cells share IR_CELL_MW by the timer's powers at one flat activity, found from two trial activities.
# M8 and M9 get the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set macro_mw $::env(IR_MACRO_MW)
set cell_mw $::env(IR_CELL_MW)

proc cell_power_mw {activity} {
  set_power_activity -global -activity $activity
  with_output_to_variable report { report_power -scene ss_func }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
    error "no total or macro row in the power report:\n$report"
  }
  expr {($total - $macro) * 1000}
}
set low [cell_power_mw 0.1]
set high [cell_power_mw 0.2]
set activity [expr {0.1 + 0.1 * ($cell_mw - $low) / ($high - $low)}]
if {$activity <= 0} {
  error "no activity gives $cell_mw mW of cell power ($low mW at 0.1, $high mW at 0.2)"
}
set cells [cell_power_mw $activity]

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw / 1000.0}]
    incr macros
  }
}
set table [open $report_dir/ir_macros.txt w]
puts $table [format "activity %.4f" $activity]
puts $table [format "cell_power_mw %.3f" $cells]
puts $table [format "macro_power_mw %.3f" [expr {$macros * $macro_mw}]]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -source_type FULL -corner ss_func -voltage_file $report_dir/ir_macros_$net.csv
  }
  puts $text
  if {![regexp -line {Worstcase IR drop:\s+(\S+)\s*V} $text -> worst] || ![regexp -line {Average IR drop\s*:\s+(\S+)\s*V} $text -> mean]} {
    error "no drop for $net in the report"
  }
  puts $table [format "%s_worst_drop_mv %.3f" $net [expr {$worst * 1000}]]
  puts $table [format "%s_mean_drop_mv %.3f" $net [expr {$mean * 1000}]]
}
close $table
puts [read [open $report_dir/ir_macros.txt]]
