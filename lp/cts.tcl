source flow/back_session.tcl
source flow/back_scan.tcl
open_stage $out_dir/stitched.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK GATES
# Each macro's clock pin is driven by its own gate alone. The gates leave the clock net for the
# build, so that the tree builder neither puts them on a tree of their own nor balances them, and
# join the register tree afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_gate_master} continue
  set gate_pin [$inst findITerm CLK]
  set gate_net [[$inst findITerm GCLK] getNet]
  set macro_pins {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] != 1 || ![[[[lindex $macro_pins 0] getInst] getMaster] isBlock]} {
    error "[$inst getName] must drive one macro clock pin alone"
  }
  $gate_net setSigType CLOCK
  lappend sram_gates [list $inst [lindex $macro_pins 0]]
  $inst setDoNotTouch 0
  $gate_pin disconnect
}
set sram_gate_count [expr {[info exists sram_gate_total] ? $sram_gate_total : 10}]
if {[llength $sram_gates] != $sram_gate_count} {
  error "expected $sram_gate_count SRAM clock gates, found [llength $sram_gates]"
}

# TREE
# A later release may run steps of its own around the build (tree_hooks in its settings)
if {[info exists tree_hooks]} {
  source $tree_hooks
}
if {[llength [info procs tree_before]]} {
  tree_before
}
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter -clone_clock_gates
report_cts -out_file $report_dir/cts_tree.txt
if {[llength [info procs tree_after]]} {
  tree_after
}

# SRAM GATES ON THE REGISTER TREE
# Each gate is fed from a net of the register tree above the leaf buffer nearest to its macro: the
# lowest one that clocks the macro at least sram_clock_lead ahead of that leaf's flops (see below).
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] || [string match SDFH* [$master getName]] || [string match DFF* [$master getName]]}
}
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_nets_of {root} {
  set nets {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_register_clock $iterm] || [is_clock_gate [$iterm getInst]]} continue
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $nets
}
set core_clock_nets [clock_nets_of clk_core]
set leaf_buffers {}
foreach net $core_clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_register_clock $iterm] || [is_clock_gate [$iterm getInst]]} continue
    foreach load [[output_net [$iterm getInst]] getITerms] {
      if {[$load isInputSignal] && [is_register_clock $load]} {
        lassign [$iterm getAvgXY] -> x y
        lappend leaf_buffers [list $x $y [$iterm getInst]]
        break
      }
    }
  }
}
if {![llength $leaf_buffers]} {
  error "the clk_core tree has no leaf buffers"
}
# Each gate hangs on the lowest net on the way up from the macro's nearest leaf that puts the
# macro's clock sram_clock_lead ps ahead of that leaf's flops, as timed with the gate in place, or
# ahead of the target that a release's tree hooks give (sram_lead_target). The
# net two levels above the flops, as in release 1.0, comes out too late in this deeper tree. The gate
# stands at that net's sink nearest the macro, so that its large input adds little wire to the tree.
# Where that sink is more than sram_gate_reach from the macro's pin, a clock buffer at the pin
# drives it from the gate, so that the pin's slew stays within the limit. Where no net is early
# enough, the earliest is taken.
set_mode func
set_propagated_clock [all_clocks]
proc late_arrival {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  with_output_to_variable text { report_arrival -scene ss_func -digits 1 [get_pins $name] }
  if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no clk_core arrival at $name"
  }
  return $late
}
proc nearest_sink {gate net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} continue
    lassign [$iterm getAvgXY] -> sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$iterm getInst]]
    }
  }
  return $best
}

# $gate's output reaches $pin directly, or through a buffer at the pin
proc drive_macro {gate pin repeat} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set suffix [regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
  set buffer [$block findInst "clkbuf_sram_$suffix"]
  if {$repeat && $buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_repeater] "clkbuf_sram_$suffix"]
    set net [odb::dbNet_create $block "clknet_sram_$suffix"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    $pin disconnect
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo [expr {int(($::macro_halo + 0.5) * $dbu)}]
    set pin_box [$pin getBBox]
    set macro_box [[$pin getInst] getBBox]
    if {[$pin_box xCenter] > [$macro_box xCenter]} {
      set x [expr {[$macro_box xMax] + $halo}]
    } else {
      set x [expr {[$macro_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  } elseif {!$repeat && $buffer ne "NULL"} {
    set net [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $gated
  }
}

# The gate's clock pin hangs on $tap directly, or through a buffer of its own beside the gate where
# the settings name one (sram_gate_driver)
proc gate_driver {gate} {
  set name "clkbuf_gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
  set buffer [[ord::get_db_block] findInst $name]
  if {$buffer eq "NULL"} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_gate_driver] $name]
    set net [odb::dbNet_create $block "clknet_gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
  }
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc feed_gate {gate tap} {
  if {[info exists ::sram_gate_driver]} {
    [[gate_driver $gate] findITerm A] connect $tap
  } else {
    [$gate findITerm CLK] connect $tap
  }
}
proc unfeed_gate {gate} {
  if {[info exists ::sram_gate_driver]} {
    [[gate_driver $gate] findITerm A] disconnect
  } else {
    [$gate findITerm CLK] disconnect
  }
}

foreach entry $sram_gates {
  lassign $entry gate pin
  set inst [$pin getInst]
  set pin_box [$pin getBBox]
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf x y buffer
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  set leaf [lindex $best 1]
  estimate_parasitics -placement
  if {[llength [info procs sram_lead_target]]} {
    set target [sram_lead_target $pin]
  } else {
    set target [expr {[late_arrival [$leaf findITerm Y]] - $sram_clock_lead}]
  }
  set tap [input_net $leaf]
  set chosen ""
  while 1 {
    lassign [nearest_sink $gate $tap [$pin_box xCenter] [$pin_box yCenter]] distance sink
    set repeat [expr {$distance > $sram_gate_reach * $dbu}]
    lassign [$sink getLocation] sink_x sink_y
    $gate setLocation $sink_x $sink_y
    $gate setPlacementStatus PLACED
    drive_macro $gate $pin $repeat
    feed_gate $gate $tap
    estimate_parasitics -placement
    set arrival [late_arrival $pin]
    if {$chosen eq "" || $arrival < [lindex $chosen 1]} {
      set chosen [list $tap $arrival $sink_x $sink_y [expr {$distance / $dbu}] $repeat]
    }
    unfeed_gate $gate
    if {$arrival <= $target} break
    set parent [driver_of $tap]
    if {$parent eq "NULL" || [is_clock_gate $parent]} break
    set tap [input_net $parent]
  }
  lassign $chosen tap arrival sink_x sink_y distance repeat
  $gate setLocation $sink_x $sink_y
  $gate setPlacementStatus PLACED
  drive_macro $gate $pin $repeat
  feed_gate $gate $tap
  $gate setDoNotTouch 1
  puts [format "%s/clk: gate %s on %s, %.1f um from the pin%s, %.1f ps at the macro for a target of %.1f ps" \
    [$inst getName] [$gate getName] [$tap getName] $distance [expr {$repeat ? " through a buffer" : ""}] $arrival $target]
}
# A release's hooks may move gates that came to stand at one sink
if {[llength [info procs sram_gates_after]]} {
  sram_gates_after $sram_gates
}
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# The stitch before the tree ordered the chains by place alone, so that most links joined flops of
# different leaves and hold repair padded their skew. The chains are wired again by leaf group,
# between the same ports.
set flops [scan_flops]
proc port_place {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}
set core_ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend core_ports [list $index {*}[port_place "scan_in\[$index\]"]]
}
set columns [concat [leaf_columns [dict get $flops clk_core] $core_chains] [leaf_columns [dict get $flops clk_fab] 1]]
set ports [concat [lsort -real -index 1 $core_ports] [list [list $core_chains {*}[port_place "scan_in\[$core_chains\]"]]]]
set chains {}
set lengths {}
foreach column $columns port $ports {
  lassign $port index x y
  set order [leaf_chain $column $x $y]
  set changes 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    incr changes [expr {[lindex $from 3] ne [lindex $to 3]}]
  }
  set insts [keep_sync_inside [lmap flop $order { lindex $flop 2 }]]
  connect_chain $index $insts
  set clock [expr {$index < $core_chains ? "clk_core" : "clk_fab"}]
  lappend chains [list $index $clock $insts]
  lappend lengths [format "chain %d %s: %d flops in %d leaf groups, %d links between clock nets, %.0f um between flops" \
    $index $clock [llength $insts] [llength $column] $changes [chain_length $insts]]
}
write_chain_record $out_dir/scan_chains.json [lsort -integer -index 0 $chains]
puts [join $lengths \n]

# TRUNK RULE
# Nets that drive only tree buffers form the trunk: double width and spacing, on M6 and M7
create_ndr -name $trunk_rule -width {M2:M7 *2} -spacing {M2:M7 *2}
set trunk_nets 0
foreach net $core_clock_nets {
  set leaf 0
  foreach iterm [$net getITerms] {
    # the SRAM gates hang on trunk nets, which keep their rule
    if {[[[$iterm getInst] getMaster] getName] eq $sram_gate_master} continue
    if {[$iterm isInputSignal] && ([is_register_clock $iterm] || [is_clock_gate [$iterm getInst]])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets under $trunk_rule: $trunk_nets"
set cts_seconds [expr {[clock seconds] - $start}]

# TIMING WITH THE TREE
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
stage_report cts_built [concat [list "tree_seconds $cts_seconds"] $lengths]

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# SAVE
save_stage cts

# REPORTS
estimate_parasitics -placement
stage_report cts
