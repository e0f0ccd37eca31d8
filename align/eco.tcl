source flow/back_session.tcl
set ::clock_tree_built 1
open_stage $::env(START_DB)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc micron_location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# FRAME-CONTROL NETS
# Each port bit enters through one input buffer, whose output net carries the bit to its loads. The
# acc_ready port is driven through one output buffer from the frame control's ready term.
proc port_input_net {port} {
  set loads [signal_loads [$::block findNet $port]]
  if {[llength $loads] != 1} {
    error "$port has [llength $loads] loads, expected its input buffer alone"
  }
  return [output_net [[lindex $loads 0] getInst]]
}

set first_net [port_input_net acc_first]
set last_net [port_input_net acc_last]
set valid_net [port_input_net acc_valid]
set ready_buffer [[$block findNet acc_ready] getFirstOutput]
set ready_net [[[$ready_buffer getInst] findITerm A] getNet]
set valid_buffer [[lindex [signal_loads [$block findNet acc_valid]] 0] getInst]

set open_register [find_instance {u_frame_ctrl.acc_open$*}]
set open_n_net [[$open_register findITerm QN] getNet]
set open_net ""
foreach iterm [signal_loads $open_n_net] {
  if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
    set open_net [output_net [$iterm getInst]]
    break
  }
}
if {$open_net eq ""} {
  error "no inverter on the acc_open register's output"
}

# The core reset leaves its synchronizer at the scan bypass cell and reaches the registers through
# buffers and inverters. Every net of that tree with the reset's own polarity is the reset.
set reset_root [output_net [find_instance u_reset_sync.u_bypass]]
set reset_nets [list $reset_root]
set queue [list [list $reset_root 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [signal_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set polarity $inverted
    } elseif {[regexp {^INV} $master]} {
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    set next [output_net [$iterm getInst]]
    lappend queue [list $next $polarity]
    if {!$polarity} {
      lappend reset_nets $next
    }
  }
}

# SPARE GROUPS
# The start group is the one nearest the centre of acc_first's loads, the transfer group the one
# nearest the acc_valid input buffer, and the east group the one nearest the acc_open register.
# All must be clk_core groups.
proc nearest_group {target_x target_y} {
  set best ""
  foreach gate [$::block getInsts] {
    if {![regexp "^(${::spare_prefix}\\d+)_[lindex $::spare_gate 0]\$" [$gate getName] -> group]} continue
    lassign [micron_location $gate] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  return $best
}

set first_loads [signal_loads $first_net]
set last_loads [signal_loads $last_net]
set sum_x 0.0
set sum_y 0.0
foreach iterm $first_loads {
  lassign [micron_location [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
lassign [nearest_group [expr {$sum_x / [llength $first_loads]}] [expr {$sum_y / [llength $first_loads]}]] \
  start_group start_distance
lassign [nearest_group {*}[micron_location $valid_buffer]] transfer_group transfer_distance
lassign [nearest_group {*}[micron_location $open_register]] east_group east_distance
set groups [lsort -unique [list $start_group $transfer_group $east_group]]
if {[llength $groups] != 3} {
  error "the three roles need three groups, found $groups"
}
# The clock is traced from the gate's clock pin up the tree, through its buffers and inverters, to a
# port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [[$driver getInst] getName], which is not a buffer or inverter"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
foreach group $groups {
  set port [clock_port [[$block findInst ${group}_[lindex $spare_gate 0]] findITerm CLK]]
  if {$port ne "clk_core"} {
    error "$group is clocked from $port"
  }
}
puts [format "start group %s, %.1f um from the centre of acc_first's loads" $start_group $start_distance]
puts [format "transfer group %s, %.1f um from [$valid_buffer getName]" $transfer_group $transfer_distance]
puts [format "east group %s, %.1f um from [$open_register getName]" $east_group $east_distance]

# CHANGE
# The new bit first_pending is the east group's first flop. With start = acc_first | first_pending
# and end = acc_last | (acc_open & start), every load of the acc_first and acc_last input nets moves
# to start and end, and the bit takes reset ? 0 : transfer ? acc_open & start : first_pending. The
# flop's output is inverted, and the groups offer inverters, buffers, NAND2, NOR2 and AOI22:
#   start:    first_n = INV(acc_first), start = NAND2(first_n, pending_n), start_east = BUF(start)
#   transfer: transfer_n = NAND2(acc_valid, acc_ready), transfer = INV(transfer_n)
#   east:     last_n = INV(acc_last), closing_n = NAND2(acc_open, start_east),
#             end = NAND2(closing_n, last_n), next = AOI22(transfer, closing_n, transfer_n, pending_n),
#             next_n = INV(next), pending D = NOR2(next_n, reset)
# acc_first has about 120 ps of setup slack at the slow corner on release 1.4, so start is formed
# ahead of the port net's loads rather than inside the synthesized frame control. A load nearer the
# east group than the start group takes start through the buffer, so that the x1 NAND drives short
# wires alone.
set flop [$block findInst ${east_group}_[lindex $spare_flops 0]]
set pending_n_net [[$flop findITerm QN] getNet]

# Nearest net of the reset tree to the east group, so that the new load adds the shortest wire
lassign [micron_location $flop] flop_x flop_y
set reset_net ""
foreach net $reset_nets {
  lassign [micron_location [[$net getFirstOutput] getInst]] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}

set used {}
set touched [list $first_net $last_net $valid_net $ready_net $open_net $pending_n_net $reset_net]

foreach object [lmap group $groups { $block findNet ${group}_low }] {
  $object setDoNotTouch 0
  lappend touched $object
}
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# $(1) group, $(2) cell suffix, $(3) output net name, $(4) pin and net pairs of the inputs
proc use_spare {group cell output inputs role} {
  set inst [$::block findInst ${group}_$cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_low"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the tie-low, so the spare is in use"
    }
  }
  $inst setDoNotTouch 0
  set net [$::block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $output]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $source
  }
  $inst setDoNotTouch 1
  lappend ::used [list $group $cell [[$inst getMaster] getName] $role]
  lappend ::touched $net
  return $net
}

set first_n [odb::dbNet_create $block align_first_n]
set start [odb::dbNet_create $block align_start]
set start_east [odb::dbNet_create $block align_start_east]
set transfer_n [odb::dbNet_create $block align_transfer_n]
set transfer [odb::dbNet_create $block align_transfer]
set last_n [odb::dbNet_create $block align_last_n]
set closing_n [odb::dbNet_create $block align_closing_n]
set end [odb::dbNet_create $block align_end]
set next [odb::dbNet_create $block align_pending_next]
set next_n [odb::dbNet_create $block align_pending_next_n]
set pending_d [odb::dbNet_create $block align_pending_d]

use_spare $start_group inv0 align_first_n [list A $first_net] "acc_first inverted"
use_spare $start_group nand0 align_start [list A $first_n B $pending_n_net] "start"
use_spare $start_group buf0 align_start_east [list A $start] "start for the east loads"
use_spare $transfer_group nand0 align_transfer_n [list A $valid_net B $ready_net] "transfer inverted"
use_spare $transfer_group inv0 align_transfer [list A $transfer_n] "transfer"
use_spare $east_group inv0 align_last_n [list A $last_net] "acc_last inverted"
use_spare $east_group nand0 align_closing_n [list A $open_net B $start_east] "close at acc_first, inverted"
use_spare $east_group nand1 align_end [list A $closing_n B $last_n] "end"
use_spare $east_group aoi22 align_pending_next [list A1 $transfer A2 $closing_n B1 $transfer_n B2 $pending_n_net] \
  "first_pending next state before the reset, inverted"
use_spare $east_group inv1 align_pending_next_n [list A $next] "first_pending next state before the reset"
use_spare $east_group nor0 align_pending_d [list A $next_n B $reset_net] "first_pending next state"

if {[[[$flop findITerm D] getNet] getName] ne "${east_group}_low"} {
  error "[$flop getName]/D is not on the tie-low, so the flop is in use"
}
[$flop findITerm D] disconnect
[$flop findITerm D] connect $pending_d
lappend used [list $east_group [lindex $spare_flops 0] [[$flop getMaster] getName] "first_pending"]

lassign [micron_location [$block findInst ${start_group}_[lindex $spare_gate 0]]] start_x start_y
lassign [micron_location [$block findInst ${east_group}_[lindex $spare_gate 0]]] east_x east_y
foreach iterm $first_loads {
  lassign [micron_location [$iterm getInst]] x y
  set to_start [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set to_east [expr {abs($x - $east_x) + abs($y - $east_y)}]
  $iterm disconnect
  $iterm connect [expr {$to_east < $to_start ? $start_east : $start}]
}
foreach iterm $last_loads {
  $iterm disconnect
  $iterm connect $end
}

foreach group $groups {
  [$block findNet ${group}_low] setDoNotTouch 1
}

# ROUTE THE TOUCHED NETS AGAIN
# No cell is added, moved or resized, so the base layers and the fill stay as they are
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_align.rpt
detailed_route -output_drc $report_dir/align_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/align_drc_final.rpt -verbose 0
set violations [report_entries $report_dir/align_drc_final.rpt]
global_connect
check_supplies

# SAVE
# As the ECO stage's database, so that the finish stage streams it out
save_stage eco

# REPORTS
set wiring [check_wiring]
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_report align [list "start_group $start_group" "transfer_group $transfer_group" "east_group $east_group" \
  "touched_nets [llength $touched]" \
  "router_violations $violations" "wiring_faults $wiring"]
foreach scene {ss_func ff_func} {
  foreach port {acc_first acc_last acc_valid} {
    report_checks -from [get_ports $port] -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -format end > $report_dir/align_${port}_${scene}_max.rpt
    report_checks -from [get_ports $port] -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -format end > $report_dir/align_${port}_${scene}_min.rpt
  }
  report_checks -to [$flop getName]/D -scenes $scene -path_delay max > $report_dir/align_pending_${scene}_max.rpt
  report_checks -to [$flop getName]/D -scenes $scene -path_delay min > $report_dir/align_pending_${scene}_min.rpt
}

set file [open $out_dir/align_spares.txt w]
foreach entry $used {
  lassign $entry group cell master role
  lassign [micron_location [$block findInst ${group}_$cell]] x y
  puts $file [format "%s_%s %s %.2f %.2f %s" $group $cell $master $x $y $role]
}
close $file
set file [open $out_dir/align_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file
if {$violations || $wiring} {
  error "$violations router violations and $wiring wiring faults after the change"
}
