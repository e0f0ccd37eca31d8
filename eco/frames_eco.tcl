set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/back_session.tcl
source $flow_dir/back_scan.tcl
source $flow_dir/back_check_chains.tcl
source [file join [file dirname [info script]] settings.tcl]
source $::env(UNIT_CELLS)
set ::clock_tree_built 1
open_stage $::env(START_DB)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]

# TIMING OF THE RELEASED LAYOUT
extract_parasitics -ext_model_file $extraction_rules -for_timing
set slack_before {}
foreach {scene setting} $scenes {
  foreach clock {clk_core clk_fab} {
    dict set slack_before $scene $clock [list [lindex [clock_slack $clock $scene max] 0] [lindex [clock_slack $clock $scene min] 0]]
  }
}

# CONNECTIONS BEFORE THE ECO
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] [signal_pins $inst]]
}
remove_fillers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# HELPERS
# Instance names of the netlist keep their bus brackets escaped in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the released database"
  }
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set new_cells {}
proc new_cell {name master_name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  place_at $inst $point
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# Copies of a signal through buffers and inverters, from one net: {net inverted} each. A copy
# qualifies for new loads only if it already feeds logic other than buffers and scan inputs, so
# that no new load lands on a scan link's hold buffers.
proc signal_copies {net inverted} {
  set copies {}
  set queue [list [list $net $inverted]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set feeds_logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        set feeds_logic 1
      }
    }
    if {$feeds_logic} {
      lappend copies [list $net $inverted]
    }
  }
  return $copies
}

# The copy of a signal nearest to a point, in true polarity; an inverter makes one where none is
proc nearest_copy {name source_net inverted point} {
  set best ""
  foreach polarity {0 1} {
    foreach copy [signal_copies $source_net $inverted] {
      lassign $copy net copy_inverted
      if {$copy_inverted != $polarity} continue
      set length [distance [net_driver_point $net] $point]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $net $length]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no copy of $name feeds logic"
  }
  set net [lindex $best 0]
  if {$polarity} {
    set inverter [new_cell "${::unit_prefix}eco_input_$name" $::splice_inverter [net_driver_point $net]]
    [$inverter findITerm A] connect $net
    set net [new_net "${::unit_prefix}eco_input_${name}_true"]
    [$inverter findITerm Y] connect $net
  }
  puts [format "input %-14s %s (%.1f um from the unit)" $name [$net getName] [expr {[lindex $best 1] / double($::dbu)}]]
  return $net
}

# WHERE THE UNIT GOES
# Beside the read-data registers that take its read term
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend read_flops [find_inst [format $read_data_flop $bit]]
}
set sum_x 0
set sum_y 0
foreach flop $read_flops {
  lassign [centre_of $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set unit_point [list [expr {$sum_x / 32}] [expr {$sum_y / 32}]]
puts [format "unit placed around (%.1f, %.1f) um" {*}[lmap value $unit_point { expr {$value / double($dbu)} }]]

# UNIT INPUTS
set port_nets {}
dict for {port source} $unit_sources {
  lassign $source inst_name pin inverted
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  dict set port_nets $port [nearest_copy $port $net $inverted $unit_point]
}
set scan_net [[$block findBTerm scan_en] getNet]
dict set port_nets scan_en [nearest_copy scan_en $scan_net 0 $unit_point]

# The nearest leaf of the core clock tree that drives clock gates. The tree builder hangs gates on
# leaves that arrive earlier than those of plain flops, so that the flops behind them stay balanced.
set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
  set gates 0
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {!$gates} continue
  set length [distance [net_driver_point $net] $unit_point]
  if {$leaf eq "" || $length < [lindex $leaf 1]} {
    set leaf [list $net $length]
  }
}
dict set port_nets clk [lindex $leaf 0]
puts [format "clock leaf %s (%.1f um from the unit)" [[lindex $leaf 0] getName] [expr {[lindex $leaf 1] / double($dbu)}]]

foreach {port kind} $unit_ports {
  if {$kind eq "output"} {
    dict set port_nets $port [new_net "${unit_prefix}$port"]
  } elseif {![dict exists $port_nets $port]} {
    error "unit input $port has no source"
  }
}

# UNIT CELLS
# Flops become the scan flops of the same drive, as in the released layout. Their scan input is
# tied to their own QN until the stitch below.
set unit_flops {}
set local_nets {}
foreach cell $unit_cells {
  lassign $cell name master pins
  set is_flop [regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> flop flavour]
  if {$is_flop} {
    set master [dict get $scan_swap $flop]$flavour
  }
  set inst [new_cell $name $master $unit_point]
  foreach {pin net_name} $pins {
    if {[string match "1'b*" $net_name]} {
      error "$name/$pin is tied to a constant, which the ECO does not place"
    }
    if {[string match port:* $net_name]} {
      set net [dict get $port_nets [string range $net_name 5 end]]
    } else {
      if {![dict exists $local_nets $net_name]} {
        dict set local_nets $net_name [new_net $net_name]
      }
      set net [dict get $local_nets $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$is_flop} {
    [$inst findITerm SE] connect [dict get $port_nets scan_en]
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend unit_flops $inst
  }
}
puts "unit cells: [llength $unit_cells], flops: [llength $unit_flops]"

# SPLICE AT THE RESPONSE REGISTERS
# The read term is ORed into each read-data bit ahead of its register, and the read error is
# masked by the hit, so that the released read logic stays as it is.
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $read_flops $bit]
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set gate [new_cell "${unit_prefix}splice_read_data_$bit" $splice_or [centre_of $flop]]
  set new [new_net "${unit_prefix}splice_read_data_${bit}_y"]
  $d_pin disconnect
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect [dict get $port_nets "read_term\[$bit\]"]
  [$gate findITerm Y] connect $new
  $d_pin connect $new
}
set error_flop [find_inst $read_error_flop]
set d_pin [$error_flop findITerm D]
set old [$d_pin getNet]
set inverter [new_cell "${unit_prefix}splice_read_miss" $splice_inverter [centre_of $error_flop]]
set miss [new_net "${unit_prefix}splice_read_miss_y"]
[$inverter findITerm A] connect [dict get $port_nets read_hit]
[$inverter findITerm Y] connect $miss
set gate [new_cell "${unit_prefix}splice_read_error" $splice_and [centre_of $error_flop]]
set new [new_net "${unit_prefix}splice_read_error_y"]
$d_pin disconnect
[$gate findITerm A] connect $old
[$gate findITerm B] connect $miss
[$gate findITerm Y] connect $new
$d_pin connect $new

# LEGALIZE THE NEW CELLS
# Every released cell is locked for the legalizer and gets its own status back afterwards
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::eco_displacement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $::cells_before $name] 1]
    }
  }
}
legalize_new_cells

# CLOCK GATES
# Each gate drives its sixteen flops through one clock buffer at their centre, as the tree builder
# buffers the gated nets of the released layout.
foreach inst $new_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [centre_of [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  set base [string range [$inst getName] 0 [string last . [$inst getName]]]
  set buffer [new_cell "${base}clock_buffer" $gate_buffer $point]
  set buffered [new_net "${base}gclk_buffered"]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $buffered
  puts "[$inst getName]: [llength $sinks] flops behind [$buffer getName]"
}
legalize_new_cells

# SCAN STITCH
# The new flops join the core chain at the link whose source flop lies nearest to them, in the
# order of a nearest-neighbour walk from that flop. Hold buffers of the old link stay in front of
# the first new flop.
set chains [read_chain_record $::env(START_CHAINS)]
set sum_x 0
set sum_y 0
foreach flop $unit_flops {
  lassign [centre_of $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set flop_point [list [expr {$sum_x / [llength $unit_flops]}] [expr {$sum_y / [llength $unit_flops]}]]
set best ""
foreach chain $chains {
  if {[dict get $chain clock] ne "clk_core"} continue
  set flops [dict get $chain flops]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set length [distance [centre_of [find_inst [lindex $flops $position]]] $flop_point]
    if {$best eq "" || $length < [lindex $best 2]} {
      set best [list [dict get $chain scan_in] $position $length]
    }
  }
}
lassign $best stitch_in stitch_position
set order {}
set left $unit_flops
set chain_index [lsearch -exact [lmap chain $chains { dict get $chain scan_in }] $stitch_in]
set chain [lindex $chains $chain_index]
set flops [dict get $chain flops]
set from [find_inst [lindex $flops $stitch_position]]
set to [find_inst [lindex $flops [expr {$stitch_position + 1}]]]
set point [centre_of $from]
while {[llength $left]} {
  set nearest 0
  for {set index 1} {$index < [llength $left]} {incr index} {
    if {[distance [centre_of [lindex $left $index]] $point] < [distance [centre_of [lindex $left $nearest]] $point]} {
      set nearest $index
    }
  }
  lappend order [lindex $left $nearest]
  set point [centre_of [lindex $left $nearest]]
  set left [lreplace $left $nearest $nearest]
}
set link_net [[$to findITerm SI] getNet]
[$to findITerm SI] disconnect
set previous $link_net
foreach flop $order {
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
[$to findITerm SI] connect $previous
set flops [concat [lrange $flops 0 $stitch_position] [lmap flop $order { $flop getName }] [lrange $flops [expr {$stitch_position + 1}] end]]
lset chains $chain_index [dict replace $chain flops $flops]
puts "stitched [llength $order] flops into $stitch_in between [$from getName] and [$to getName]"

set records {}
foreach chain $chains {
  regexp {\[([0-9]+)\]} [dict get $chain scan_in] -> index
  lappend records [list $index [dict get $chain clock] [lmap name [dict get $chain flops] { find_inst $name }]]
}
write_chain_record $out_dir/scan_chains.json $records

# REPAIR OF THE NEW PATHS
# Only the new nets and the ends that they reach miss anything: the released layout met every
# target. Released cells are held as they are, so that the repair buffers and sizes new cells alone.
set released [lmap inst [$block getInsts] { expr {[dict exists $cells_before [$inst getName]] ? $inst : [continue]} }]
foreach inst $released {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(ECO_HOLD_OPTIONS)
foreach inst $released {
  $inst setDoNotTouch 0
}
legalize_new_cells
check_placement -verbose

# CHANGES AGAINST THE RELEASED LAYOUT
set added {}
set resized {}
set moved {}
set touched_nets {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  set pins [signal_pins $inst]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    foreach {pin net} $pins {
      dict set touched_nets $net 1
    }
    continue
  }
  lassign [dict get $cells_before $name] master status location old_pins
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$pins ne $old_pins} {
    foreach {pin net} [concat $old_pins $pins] {
      if {[dict exists $old_pins $pin] && [dict exists $pins $pin] && [dict get $old_pins $pin] eq [dict get $pins $pin]} continue
      dict set touched_nets $net 1
    }
  }
}
set removed {}
dict for {name before} $cells_before {
  if {![dict exists $current $name] && ![string match FILLER* [lindex $before 0]]} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed, [dict size $touched_nets] nets touched"
if {[llength $moved] || [llength $removed]} {
  error "released cells moved ([join $moved]) or removed ([join $removed])"
}

set listing [open $report_dir/eco_cells.txt w]
puts $listing [format "%-60s %-26s %9s %9s" cell master x_um y_um]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $listing [format "%-60s %-26s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
set listing [open $report_dir/eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched_nets]] \n]
close $listing

# ROUTE THE TOUCHED NETS AGAIN
dict for {name -} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
set detail_start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt -verbose 0
set violations [report_entries $report_dir/eco_drc_final.rpt]
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]

# FILL AND SUPPLIES
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
set eco_seconds [expr {[clock seconds] - $start}]

# SAVE
save_stage eco

# REPORTS
set wiring [check_wiring]
extract_parasitics -ext_model_file $extraction_rules -for_timing
set lines {}
set setup_misses 0
set hold_misses 0
foreach {scene setting} $scenes {
  foreach clock {clk_core clk_fab} {
    lassign [dict get $slack_before $scene $clock] setup_before hold_before
    lassign [clock_slack $clock $scene max] setup_after - setup_failing
    lassign [clock_slack $clock $scene min] hold_after - hold_failing
    lappend lines [format "before_after %-9s %-9s setup %s %s hold %s %s" $scene $clock \
      [format_slack $setup_before] [format_slack $setup_after] [format_slack $hold_before] [format_slack $hold_after]]
    incr setup_misses $setup_failing
    incr hold_misses $hold_failing
  }
}
stage_report eco [concat [list "eco_seconds $eco_seconds" "detail_route_seconds $detail_seconds" \
  "cells_added [llength $added]" "cells_resized [llength $resized]" "nets_touched [dict size $touched_nets]" \
  "scan_stitch $stitch_in after [$from getName]" "router_violations $violations" "antenna_violations $antennas" \
  "wiring_faults $wiring"] $lines]

# STAGE CHECKS
if {$violations || $wiring} {
  error "$violations router violations and $wiring wiring faults after the ECO"
}
if {$setup_misses || $hold_misses} {
  error "$setup_misses setup and $hold_misses hold ends fail after the ECO: see $report_dir/eco.txt"
}

# NETLIST FOR THE EQUIVALENCE CHECK
# The reference lacks the scan outputs, so this copy drops them; the database above keeps them.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out_dir/eco_noscan.v
