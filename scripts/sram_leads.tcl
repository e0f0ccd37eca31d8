source [file join [file dirname [info script]] timing_session.tcl]
set floor_ps [expr {[info exists ::env(LEAD_FLOOR)] ? $::env(LEAD_FLOOR) : 35.0}]
set floor_corner ss

# SRAM CLOCK LEADS
# A macro's lead is the mean late clock arrival of the registers that drive its inputs less the late
# arrival at its own clock pin. Hold at the SRAM inputs rests on it, so it has a floor.
set macros {}
foreach inst [get_cells *] {
  if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "no SRAM macros"
}

set table [open $::env(TABLE) w]
puts $table "# SRAM clock leads over the registers that drive each macro's inputs, ps, late arrivals; $setting"
puts $table [format "%-6s %-36s %8s %9s %9s %6s" corner macro clock_ps drivers mean_ps lead_ps]
set failures {}
foreach corner $corners {
  foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $start is_port]} continue
      set arrival [clock_arrival $start $corner max]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set own [clock_arrival $clock_pin $corner max]
    if {$own eq "" || ![llength $arrivals]} {
      lappend failures "$corner: $name has no clock arrival or no clocked driver"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {$mean - $own}]
    puts $table [format "%-6s %-36s %8.1f %9d %9.1f %6.1f" $corner $name $own [llength $arrivals] $mean $lead]
    if {$corner eq $floor_corner && $lead < $floor_ps} {
      lappend failures [format "%s: %s leads its drivers by %.1f ps, under %.1f ps" $corner $name $lead $floor_ps]
    }
  }
}
if {$floor_corner ni $corners} {
  lappend failures "corner $floor_corner is not loaded"
}
foreach failure $failures {
  puts $table "FAIL $failure"
}
puts $table [expr {[llength $failures] ? "SRAM LEAD FAIL" : "SRAM LEAD PASS"}]
close $table
puts [read [open $::env(TABLE)]]
exit [expr {[llength $failures] ? 1 : 0}]
