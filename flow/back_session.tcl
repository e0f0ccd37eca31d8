source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_back.tcl]
source [file join [file dirname [info script]] checks.tcl]
# A later release's settings, read over these where its build names them
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $back_threads

# Both modes at the slow and the fast corner. The fakeram models have one view, which serves both.
proc open_stage {database {modes {func shift}}} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
  foreach lib $::fast_lib_files {
    if {$lib ni $::lib_files} {
      read_liberty $lib
    }
  }
  read_db $database
  load_constraints $modes
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  # M8 and M9 carry the supply alone
  set_routing_layers -signal $::signal_layers -clock $::trunk_layers
}

# Once the tree stands, the SDC puts the port delays on the registers' mean clock arrival, so it is
# read again with the clocks propagated.
proc load_constraints {{modes {func shift}}} {
  foreach mode $modes {
    set_mode $mode
    read_constraints [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    foreach {scene setting} $::scenes {
      lassign $setting scene_mode corner
      if {$scene_mode ne $mode || $scene in $::defined_scenes} continue
      define_scene $scene -mode $mode -liberty [expr {$corner eq "slow" ? $::lib_files : $::fast_lib_files}]
      lappend ::defined_scenes $scene
    }
  }
  set_mode func
}
set defined_scenes {}

# Worst slack, total negative slack and failing ends of one clock's paths in one scene
proc clock_slack {clock scene side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -scenes $scene -path_delay $side \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side -group_path_count 1]
    set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
  }
  return [list $worst $total $failing]
}

# Latest and earliest rising clock arrival at every flop and SRAM clock pin of a clock, in one scene
proc clock_arrivals {clock scene} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend macros [list $early $late [get_full_name $pin]]
    } else {
      lappend flops [list $early $late [get_full_name $pin]]
    }
  }
  return [list $flops $macros]
}

proc stage_report {stage {extra {}}} {
  set file [open $::report_dir/$stage.txt w]
  puts $file "stage $stage"
  foreach line $extra {
    puts $file $line
  }

  # SLACK PER SCENE AND CLOCK
  puts $file [format "%-9s %-9s %10s %12s %8s %10s %12s %8s" scene clock setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing]
  foreach {scene setting} $::scenes {
    if {$scene ni $::defined_scenes} continue
    foreach clock {clk_core clk_fab} {
      lassign [clock_slack $clock $scene max] setup setup_total setup_failing
      lassign [clock_slack $clock $scene min] hold hold_total hold_failing
      puts $file [format "%-9s %-9s %10s %12.1f %8d %10s %12.1f %8d" $scene $clock \
        [format_slack $setup] $setup_total $setup_failing [format_slack $hold] $hold_total $hold_failing]
    }
  }

  # WORST OF ALL PATH GROUPS
  # Also the bounded paths between the clocks and from the reset, which no clock group holds
  foreach {scene setting} $::scenes {
    if {$scene ni $::defined_scenes} continue
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [[$end path] pin]]]
        }
      }
      if {$worst ne ""} {
        puts $file [format "worst %-9s %-4s %10.1f  %s" $scene $side {*}$worst]
      }
    }
  }

  # CLOCK TREE
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $file [format "%-9s %-9s %9s %9s %9s %9s %9s %9s" scene clock flop_min flop_max flop_mean sram_min sram_max spread]
    foreach scene {ss_func ff_func} {
      foreach clock {clk_core clk_fab} {
        lassign [clock_arrivals $clock $scene] flops macros
        set late [lmap entry $flops { lindex $entry 1 }]
        set early [lmap entry $flops { lindex $entry 0 }]
        set macro_late [lmap entry $macros { lindex $entry 1 }]
        set macro_early [lmap entry $macros { lindex $entry 0 }]
        set all_late [concat $late $macro_late]
        set all_early [concat $early $macro_early]
        puts $file [format "%-9s %-9s %9.1f %9.1f %9.1f %9s %9s %9.1f" $scene $clock \
          [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
          [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
          [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::min {*}$macro_early]] : "-"}] \
          [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::max {*}$macro_late]] : "-"}] \
          [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
        if {$scene eq "ss_func" && $clock eq "clk_core"} {
          set insertion [tcl::mathfunc::max {*}$all_late]
        }
      }
    }
    puts $file [format "insertion_ps %.1f (target %d, %s)" $insertion $::insertion_target \
      [expr {$insertion <= $::insertion_target ? "met" : "missed"}]]
    foreach scene {ss_func ff_func} {
      with_output_to_variable skew { report_clock_skew -scenes $scene -digits 1 }
      foreach {-> clock value} [regexp -all -inline {Clock (\S+).*?(-?[0-9.]+) setup skew} $skew] {
        puts $file "skew $scene $clock $value"
      }
    }
  }

  # AREA
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getName] eq $::tap_cell} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $file [format "cells %d" $cells]
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
  puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $file
  puts [read [set file [open $::report_dir/$stage.txt]]]
  close $file
}

proc format_slack {slack} {
  if {[string is double -strict $slack]} {
    return [format %.1f $slack]
  }
  return $slack
}

# Entries of a router or congestion report, which is not written when it has none
proc report_entries {file} {
  set count 0
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Checkpoint of a stage: database and DEF
proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}
