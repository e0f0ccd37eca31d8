source [file join [file dirname [info script]] timing_session.tcl]
set clock clk_core
set limit_ps 350.0
set limit_corner ss

# SINKS
# Every flop and SRAM clock pin of the core clock; clock gates are part of the tree, not sinks
set sinks {}
set macros 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set inst [$pin instance]
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} continue
  if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
    incr macros
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  error "no clock pins on $clock"
}

# ARRIVALS
# Late arrivals with the constraints' derates, from the clock port to each pin
set table [open $::env(TABLE) w]
set detail [open [file rootname $::env(TABLE)]_sinks.txt w]
puts $table "# $clock insertion delay, late arrival of the rising edge with the SDC's derates; $setting"
puts $table "# $clock sinks: [llength $sinks] ($macros SRAM clock pins)"
if {!$tree_built} {
  puts $table "# the clock has no tree yet, so the arrivals follow unbuffered nets"
}
puts $table [format "%-6s %6s %8s %8s %8s  %-s" corner sinks max_ps min_ps skew_ps "latest sink / earliest sink"]
puts $detail [format "%-6s %9s  %s" corner arrival pin]
set failures {}
foreach corner $corners {
  set latest ""
  set earliest ""
  set missing {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin $corner max]
    if {$arrival eq ""} {
      lappend missing $name
      continue
    }
    puts $detail [format "%-6s %9.1f  %s" $corner $arrival $name]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
  }
  if {[llength $missing]} {
    lappend failures "$corner: [llength $missing] clock pins get no $clock edge, such as [lrange $missing 0 2]"
  }
  if {$latest eq ""} continue
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $table [format "%-6s %6d %8.1f %8.1f %8.1f  %s / %s" $corner [expr {[llength $sinks] - [llength $missing]}] \
    [lindex $latest 0] [lindex $earliest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
  if {$corner eq $limit_corner && [lindex $latest 0] > $limit_ps} {
    lappend failures "$corner: insertion delay [format %.1f [lindex $latest 0]] ps at [lindex $latest 1] is over $limit_ps ps"
  }
}
if {$limit_corner ni $corners} {
  lappend failures "corner $limit_corner is not loaded"
}
close $detail
foreach failure $failures {
  puts $table "FAIL $failure"
}
puts $table [expr {[llength $failures] ? "INSERTION DELAY FAIL" : "INSERTION DELAY PASS"}]
close $table
puts [read [open $::env(TABLE)]]
exit [expr {[llength $failures] ? 1 : 0}]
