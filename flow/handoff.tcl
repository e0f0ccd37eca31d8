source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_back.tcl]
source [file join [file dirname [info script]] checks.tcl]
if {[info exists ::env(HANDOFF_SETTINGS)] && $::env(HANDOFF_SETTINGS) ne ""} {
  source $::env(HANDOFF_SETTINGS)
}
set out_dir $::env(FLOW_OUT)
set handoff_dir $::env(HANDOFF_DIR)
set log_dir $handoff_dir/logs
set step $::env(HANDOFF_STEP)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1

# A view is written with one corner loaded: with both, the fast model takes the slow clock-to-output.
set corner_libs [dict create ss $lib_files ff $fast_lib_files]

# Model of a mode at a corner: kde_engine.ss.lib for the functional mode, kde_engine.shift_ss.lib for shift
proc model_name {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# Signal pins of a LEF master or a Liberty cell, and ports of the design, as sorted bit names
proc sorted_names {names} {
  lsort -unique [lmap name $names { string map {< [ > ]} $name }]
}

# Drivers that the parasitics leave out, but for those of nets with no load
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set open {}
  foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set driver [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend open $name
    }
  }
  return $open
}

# CONSTRAINT COUNTS
# Port delays and exceptions are counted as the SDC commands run, so that a project SDC and the
# timer's copy of it are counted alike. A port delay is one port, clock, clock edge and min or max.
set tallied_commands {set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path}

proc count_constraints {script} {
  set ::tally [dict create port_delays {} exceptions 0]
  set ::tally_ports {}
  foreach port [get_ports *] {
    dict set ::tally_ports [get_full_name $port] 1
  }
  foreach command $::tallied_commands {
    rename ::$command ::tally_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      tally_command COMMAND $args
      uplevel 1 [list ::tally_COMMAND {*}$args]
    }]
  }
  try {
    uplevel 1 $script
  } finally {
    foreach command $::tallied_commands {
      rename ::$command {}
      rename ::tally_$command ::$command
    }
  }
  dict create clocks [llength [all_clocks]] port_delays [dict size [dict get $::tally port_delays]] \
    exceptions [dict get $::tally exceptions]
}

proc tally_command {command words} {
  if {$command ni {set_input_delay set_output_delay}} {
    dict incr ::tally exceptions
    return
  }
  sta::parse_key_args $command words keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
  set clock ""
  if {[info exists keys(-clock)]} {
    set clock_names [lmap known [all_clocks] { get_name $known }]
    set clock [expr {$keys(-clock) in $clock_names ? $keys(-clock) : [get_name [lindex $keys(-clock) 0]]}]
  }
  set edge [expr {[info exists flags(-clock_fall)] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[info exists flags(-$side)]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach object [lindex $words end] {
    set port [expr {[dict exists $::tally_ports $object] ? $object : [get_full_name $object]}]
    foreach side $sides {
      dict set ::tally port_delays [list $command $port $clock $edge $side] 1
    }
  }
}

proc format_counts {counts} {
  join [lmap {name value} $counts { list $name $value }] ", "
}

if {$step eq "check"} {
  source [file join [file dirname [info script]] handoff_check.tcl]
  exit
}

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $out_dir/eco.odb
source $platform/setRC.tcl
set spef $handoff_dir/kde_engine.$corner.spef

# PARASITICS FROM THE ROUTED WIRES
# The functional session extracts them, and the other sessions read its SPEF. The timer always takes
# the SPEF back, so that every view is timed on what is handed over.
if {$step eq "model" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
}
read_spef $spef
set open [unannotated_drivers]
if {[llength $open]} {
  error "[llength $open] loaded drivers lack parasitics in kde_engine.$corner.spef, first [lindex $open 0]"
}

# CONSTRAINTS OF ONE MODE
# The project's SDC places the port delays on the registers' mean clock arrival through the sign-off
# helper. The timer's copy holds that choice as a reference pin and every other value as a number,
# so it reads in a session without the helper. Its counts go along for the check.
if {$step eq "sdc"} {
  set counts [count_constraints { read_constraints $::env(HANDOFF_SDC) }]
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $handoff_dir/kde_engine.$mode.sdc
  set channel [open $log_dir/$mode.counts w]
  puts $channel $counts
  close $channel
  puts "kde_engine.$mode.sdc from $::env(HANDOFF_SDC): [format_counts $counts]"
  exit
}

# TIMING MODEL
set views_mode $mode
read_constraints $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]
set name [model_name $mode $corner]
write_timing_model -library_name kde_engine_$name -cell_name kde_engine $handoff_dir/kde_engine.$name.lib

# ABSTRACT
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef $handoff_dir/kde_engine.lef
}
