# BUDGETS AND BOUNDS OF THE SDC
# The delay commands are wrapped while the SDC is read, so that each port's -max and -min delays and
# each set_max_delay bound are known by name
set budgets {}
set bounds {}
set referenced {}
foreach command {set_input_delay set_output_delay set_max_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [format {
    if {"%1$s" eq "set_max_delay"} {
      set from [lsearch -exact $args -from]
      if {$from >= 0} {
        foreach object [lindex $args $from+1] {
          dict set ::bounds [get_name $object] [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
        }
      }
    } else {
      foreach side {max min} {
        set index [lsearch -exact $args -$side]
        if {$index >= 0} {
          foreach port [lindex $args end] {
            dict set ::budgets [get_full_name $port] $side [lindex $args $index+1]
          }
        }
      }
      set index [lsearch -exact $args -reference_pin]
      if {$index >= 0} {
        lappend ::referenced [list %1$s [lreplace $args $index $index+1]]
        set args [lreplace $args $index $index+1]
      }
    }
    ::sdc_%1$s {*}$args
  } $command]
}

# Port budgets count from the mean clock arrival at the registers (at_mean_arrival), which the SDC
# measures as it is read, before the session has its parasitics. The port delays are therefore set
# without their reference pin at first, because OpenSTA cannot replace a delay that has one, and set
# again once the parasitics are in.
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing_session.tcl]
foreach command {set_input_delay set_output_delay set_max_delay} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
foreach item $referenced {
  lassign $item command words
  un$command -clock [lindex $words [lsearch -exact $words -clock]+1] [lindex $words end]
}
set edges {}
foreach item $referenced {
  lassign $item command words
  set index [lsearch -exact $words -clock]
  set clock [lindex $words $index+1]
  if {![dict exists $edges $clock]} {
    dict set edges $clock [at_mean_arrival $clock]
  }
  $command {*}[lreplace $words $index $index+1 {*}[dict get $edges $clock]]
}
dict for {clock words} $edges {
  puts "port budgets of $clock count from [get_full_name [lindex $words end]]"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file tail $::env(SDC)]}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]

# PORT GROUPS
# Ports of one prefix, direction and budget form a group (acc_*), and a port alone in its group
# keeps its name
set port_sets {}
foreach name [lsort -dictionary [dict keys $budgets]] {
  set port [get_ports $name]
  set key [list [get_property $port direction] [regsub {_.*} $name {}] [dict get $budgets $name]]
  dict lappend port_sets $key $port
}
set port_labels {}
dict for {key ports} $port_sets {
  foreach port $ports {
    dict set port_labels [get_full_name $port] [expr {[llength $ports] > 1 ? "[lindex $key 1]_*" : [get_full_name $port]}]
  }
}

# CLASS OF A PATH
# Register to register, a port under its budget, an SRAM read or input, a bounded crossing or reset,
# a scan input or a clock gate's enable
proc port_class {direction port check} {
  set name [get_full_name $port]
  if {![dict exists $::budgets $name]} {
    return "$direction $name, no budget"
  }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set delay [expr {[dict exists $::budgets $name $side] ? "[dict get $::budgets $name $side] ps" : "no"}]
  return "$direction [dict get $::port_labels $name], [expr {$check eq "setup" ? "$delay budget" : "$delay minimum"}]"
}

proc path_class {check path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  if {[$path is_path_delay]} {
    set name [get_full_name $start]
    if {[get_property $start is_port] && [dict exists $::bounds $name]} {
      return "port $name, [dict get $::bounds $name] ps bound"
    }
    set bound [expr {[dict exists $::bounds $start_clock] ? "[dict get $::bounds $start_clock] ps" : "no"}]
    return "crossing $start_clock to $end_clock, $bound bound"
  }
  if {[get_property $start is_port] && [get_property $end is_port]} {
    return "[port_class input $start $check] to [port_class output $end $check]"
  }
  if {[get_property $start is_port]} {
    return [port_class input $start $check]
  }
  if {[get_property $end is_port]} {
    return [port_class output $end $check]
  }
  if {[regexp {^fakeram} [get_property [$start instance] ref_name]]} {
    return "SRAM read"
  }
  set end_cell [get_property [$end instance] ref_name]
  if {[regexp {^fakeram} $end_cell]} {
    return "SRAM input"
  }
  if {$start_clock ne $end_clock} {
    return "$start_clock to $end_clock"
  }
  if {[regexp {/(RESETN|SETN)$} [get_full_name $end]]} {
    return "asynchronous reset"
  }
  if {[regexp {^ICG} $end_cell]} {
    return "clock gate enable"
  }
  if {[regexp {/SI$} [get_full_name $end]]} {
    return "scan input"
  }
  return "register to register"
}

# PATH QUERIES
# The worst path of each endpoint in one scene, worst first
proc worst_paths {check scene limit args} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ranked {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -scene $scene -group_path_count $limit -endpoint_path_count 1] {
    lappend ranked [list [get_property $path slack] $path]
  }
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$limit - 1}]] {lindex $item 1}]
}

proc row {check scene path} {
  format "%-6s %-6s %9.1f  %-40s %s -> %s" $check $scene [get_property $path slack] [path_class $check $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Registers, SRAMs, port groups, bounded ports and clock pairs, for the worst path of each class
set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
set registers {}
foreach cell [all_registers -cells] {
  if {![regexp {^fakeram} [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set queries [list [list -from $registers -to $registers] [list -from $macros] [list -to $macros]]
dict for {key ports} $port_sets {
  lappend queries [list [expr {[lindex $key 0] eq "input" ? "-from" : "-to"}] $ports]
}
foreach name [dict keys $bounds] {
  set port [get_ports -quiet $name]
  if {$port ne "" && ![dict exists $budgets $name]} {
    lappend queries [list -from $port]
  }
}
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      lappend queries [list -from $from -to $to]
    }
  }
}

# TABLE
set table [open $::env(TABLE) w]
puts $table "# $mode: worst setup paths at ss and hold paths at ff, one for each endpoint, slack in ps; $setting"
puts $table [format "%-6s %-6s %9s  %-40s %s" check corner slack class "start -> end"]
set failures {}
foreach {check scene} {setup ss hold ff} {
  set paths [worst_paths $check $scene $count]
  if {![llength $paths]} {
    lappend failures "$mode $check at $scene: no timed path"
  }
  foreach path $paths {
    puts $table [row $check $scene $path]
  }
}
puts $table "# $mode: worst path of each class"
foreach {check scene} {setup ss hold ff} {
  set rows {}
  foreach query $queries {
    set path [lindex [worst_paths $check $scene 1 {*}$query] 0]
    if {$path ne ""} {
      dict set rows [row $check $scene $path] [get_property $path slack]
    }
  }
  foreach {line slack} [lsort -real -index 1 -stride 2 $rows] {
    puts $table $line
  }
}
foreach failure $failures {
  puts $table "FAIL $failure"
}
close $table
puts [read [open $::env(TABLE)]]
exit [expr {[llength $failures] ? 1 : 0}]
