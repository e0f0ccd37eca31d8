set ::env(CORNERS) ss
set propagate_clocks with_tree
source [file join [file dirname [info script]] timing_session.tcl]
set clock clk_core
set window_ps 150.0

# LOOKUP PIPELINE REGISTERS
# Instance names of the flat netlist, by stage, for both lookup lanes. Only pipeline registers
# start a path here: the gain and breakpoint registers also feed R1 and R3 but belong to the
# configuration, and the SRAM access behind R3 is not a balanced stage.
set stages {
  R0 {{^lkp_(test|ref|seg|tag)_r0\[} {^u_frame_ctrl\.lkp_r0_(valid|first|last)}}
  R1 {{\.u_lkp_norm\.r1_(sum|carry)\[} {^lkp_r1_(valid|first|last)} {^lkp_(tag|seg)_r1\[}}
  R2 {{\.u_lkp_norm\.value\[} {^lkp_r2_(valid|first|last)} {^lkp_(tag|seg)_r2\[}}
  R3 {{\.u_lkp_quant\.bin\[} {^lkp_r3_(valid|first|last)} {^lkp_(tag|seg)_r3\[}}
}

set members {}
foreach name [dict keys $stages] {
  dict set members $name {}
}
foreach inst [all_registers -clock $clock] {
  set inst_name [get_full_name $inst]
  dict for {name patterns} $stages {
    foreach pattern $patterns {
      if {[regexp -- $pattern $inst_name]} {
        dict lappend members $name $inst
        break
      }
    }
  }
}

# WORST PATH OF EACH STAGE
# Delay is the data arrival at the capturing pin less the clock arrival at the launching
# register (clock to output and logic), at the slow corner with the constraints' derates. Each
# endpoint's worst path is timed, and the longest of them gives the stage.
set failures {}
set rows {}
set names [dict keys $stages]
foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
  set starts [dict get $members $from]
  set ends [dict get $members $to]
  if {![llength $starts] || ![llength $ends]} {
    lappend failures "$from -> $to: no registers named as $from ([llength $starts]) or $to ([llength $ends])"
    continue
  }
  set worst ""
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -scene ss \
               -group_path_count [expr {10 * [llength $ends]}] -endpoint_path_count 1]
  foreach end $paths {
    set start_pin [get_property $end startpoint]
    set clock_pin [get_pins -of_objects [$start_pin instance] -filter "is_register_clock"]
    set launch [clock_arrival $clock_pin ss max]
    if {$launch eq ""} {
      lappend failures "$from -> $to: no clock arrival at [get_full_name $clock_pin]"
      continue
    }
    set delay [expr {[get_property $end arrival] - $launch}]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                   [get_property $end slack]]
    }
  }
  if {$worst eq ""} {
    lappend failures "$from -> $to: no timed path between [llength $starts] and [llength $ends] registers"
    continue
  }
  lappend rows [list "$from->$to" [llength $starts] [llength $ends] {*}$worst]
}

# TABLE
set table [open $::env(TABLE) w]
puts $table "# lookup pipeline stages at ss, register to register with the SDC's derates; $setting"
puts $table [format "%-8s %6s %6s %9s %9s  %-s" stage starts ends delay_ps slack_ps "start -> end"]
set slowest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}] -1e9]
foreach row $rows {
  lassign $row stage starts ends delay start end slack
  puts $table [format "%-8s %6d %6d %9.1f %9.1f  %s -> %s" $stage $starts $ends $delay $slack $start $end]
  if {$delay < $slowest - $window_ps} {
    lappend failures "$stage: [format %.1f $delay] ps is more than $window_ps ps below the slowest stage ([format %.1f $slowest] ps)"
  }
}
if {[llength $rows]} {
  set fastest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  puts $table [format "spread %.1f ps (limit %.0f ps)" [expr {$slowest - $fastest}] $window_ps]
}
foreach failure $failures {
  puts $table "FAIL $failure"
}
puts $table [expr {[llength $failures] ? "STAGE BALANCE FAIL" : "STAGE BALANCE PASS"}]
close $table
puts [read [open $::env(TABLE)]]
exit [expr {[llength $failures] ? 1 : 0}]
