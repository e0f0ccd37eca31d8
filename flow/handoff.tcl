source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_back.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out_dir $::env(FLOW_OUT)
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1

# A view is written with one corner loaded: with both, the fast model takes the slow clock-to-output.
set corner_libs [dict create ss $lib_files ff $fast_lib_files]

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

proc fail_check {message} {
  puts "HANDOFF FAIL: $message"
  incr ::faults
}

if {$step in {ss ff}} {

  # ONE CORNER
  foreach lib [dict get $corner_libs $step] {
    read_liberty $lib
  }
  read_db $out_dir/eco.odb
  source $platform/setRC.tcl

  # PARASITICS FROM THE ROUTED WIRES
  # The timer takes the SPEF back, so that the model is timed on what is handed over
  define_process_corner -ext_model_index 0 $step
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $handoff_dir/kde_engine.$step.spef
  read_spef $handoff_dir/kde_engine.$step.spef
  set open [unannotated_drivers]
  if {[llength $open]} {
    error "[llength $open] loaded drivers lack parasitics in kde_engine.$step.spef, first [lindex $open 0]"
  }

  # TIMING MODEL
  read_constraints $::env(SDC_VIEWS)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name kde_engine_$step -cell_name kde_engine $handoff_dir/kde_engine.$step.lib

  # ABSTRACT
  if {$step eq "ss"} {
    write_abstract_lef $handoff_dir/kde_engine.lef
  }
  exit
}

# CHECK OF THE VIEWS
set faults 0
foreach view [list kde_engine.lef kde_engine.ss.lib kde_engine.ff.lib kde_engine.ss.spef kde_engine.ff.spef kde_engine.v \
                   kde_engine.func.sdc kde_engine.shift.sdc kde_engine.shared.sdc kde_engine.gds] {
  set path $handoff_dir/$view
  if {![file exists $path] || [file size $path] == 0} {
    fail_check "$view is missing or empty"
  }
}

# NETLIST
read_lef [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
  read_lef -library $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $handoff_dir/kde_engine.v
link_design kde_engine
set ports [sorted_names [lmap port [get_ports *] { get_full_name $port }]]
set clock_ports {clk_core clk_fab}

# ABSTRACT
read_lef -library $handoff_dir/kde_engine.lef
set master [[ord::get_db] findMaster kde_engine]
if {$master eq "NULL"} {
  fail_check "kde_engine.lef holds no macro kde_engine"
} else {
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {![llength [$mterm getMPins]]} {
      fail_check "kde_engine.lef pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  if {[sorted_names $signal_pins] ne $ports} {
    fail_check "kde_engine.lef pins differ from the netlist ports"
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fail_check "kde_engine.lef supply pins are {$supply_pins}"
  }
  puts [format "abstract: %d signal pins, %.3f x %.3f um" [llength $signal_pins] \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# TIMING MODELS
foreach step {ss ff} {
  read_liberty $handoff_dir/kde_engine.$step.lib
  set cell [get_lib_cells -quiet kde_engine_$step/kde_engine]
  if {![llength $cell]} {
    fail_check "kde_engine.$step.lib has no cell kde_engine"
    continue
  }
  set pins [sorted_names [lmap pin [get_lib_pins -quiet kde_engine_$step/kde_engine/*] { get_name $pin }]]
  if {$pins ne $ports} {
    fail_check "kde_engine.$step.lib pins differ from the netlist ports"
  }
  foreach clock $clock_ports {
    set pin [get_lib_pins -quiet kde_engine_$step/kde_engine/$clock]
    if {![llength $pin] || ![get_property $pin is_clock]} {
      fail_check "kde_engine.$step.lib has no clock pin $clock"
    }
  }
}

# The slow model must be the slower one: with both corners loaded, the fast one took the slow clock-to-output
foreach step {ss ff} {
  set channel [open $handoff_dir/kde_engine.$step.lib]
  set tables [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*values\("([0-9.]+)} [read $channel]]
  close $channel
  set slowest($step) [tcl::mathfunc::max 0 {*}[lmap {table value} $tables { set value }]]
}
puts "slowest arc at zero slew and least load: ss $slowest(ss) ps, ff $slowest(ff) ps"
if {!($slowest(ff) > 0 && $slowest(ff) < $slowest(ss))} {
  fail_check "kde_engine.ff.lib is not faster than kde_engine.ss.lib"
}

# PARASITICS AND CONSTRAINTS
foreach step {ss ff} {
  read_spef $handoff_dir/kde_engine.$step.spef
  set open [unannotated_drivers]
  if {[llength $open]} {
    fail_check "[llength $open] loaded drivers of the netlist lack parasitics in kde_engine.$step.spef, first [lindex $open 0]"
  }
}
foreach mode {func shift} {
  set_mode $mode
  if {[catch {read_constraints $handoff_dir/kde_engine.$mode.sdc} message]} {
    fail_check $message
  }
}

if {$faults} {
  error "$faults hand-off views failed their check"
}
puts "hand-off views pass"
