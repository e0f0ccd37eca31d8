set ::env(CORNERS) ss
set propagate_clocks with_tree
source [file join [file dirname [info script]] timing_session.tcl]

# REGISTERS THAT FAN OUT TO EVERY LANE
# Segment select, frame parity, configuration and acc_ready: the registers that the specification
# names as clone candidates, by instance name
set groups {
  "segment select, accumulate"  {^acc_seg_r2\[}
  "segment select, lookup"      {^lkp_seg_r2\[}
  "frame parity"                {^u_frame_ctrl\.acc_next_set}
  "configuration, enable"       {^u_regs\.cfg_enable}
  "configuration, gains"        {^u_regs\.g_gain}
  "configuration, breakpoints"  {^u_regs\.g_bp}
  "acc_ready"                   {^u_frame_ctrl\.acc_ready_q}
}

set out [open $::env(TABLE) w]
puts $out "setting: $setting"
puts $out [format "%-28s %9s %12s %14s  %s" group registers max_fanout worst_slack_ps worst_register]
foreach {label pattern} $groups {
  set count 0
  set fanout 0
  set worst ""
  set worst_name "-"
  foreach inst [all_registers -clock clk_core] {
    set name [get_full_name $inst]
    if {![regexp -- $pattern $name]} continue
    incr count
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      set fanout [expr {max($fanout, $loads)}]
      set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
      if {$path ne ""} {
        set slack [expr {[get_property $path slack] * 1.0}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_name $name
        }
      }
    }
  }
  if {$count == 0} {
    close $out
    error "no register matches $label ($pattern)"
  }
  puts $out [format "%-28s %9d %12d %14s  %s" $label $count $fanout \
    [expr {$worst eq "" ? "unconstrained" : [format %.1f $worst]}] $worst_name]
}
close $out
