# Scan chain wiring

proc is_sync_first {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The flop that drives scan_out must not be the first stage of a synchronizer, whose output would
# then reach a port in functional mode. The last other flop takes its place at the end.
proc keep_sync_inside {insts} {
  set last [llength $insts]
  while {[is_sync_first [lindex $insts [incr last -1]]]} {}
  concat [lreplace $insts $last $last] [list [lindex $insts $last]]
}

proc qn_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The buffer input that takes the last QN of a chain on its way to scan_out
proc scan_out_entry {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$index\] is not driven through buffers"
    }
    set input [[$driver getInst] findITerm A]
    set source [net_driver [$input getNet]]
    if {$source eq "NULL" || [string match TIE* [[[$source getInst] getMaster] getName]]
        || [[$source getMTerm] getName] eq "QN"} {
      return $input
    }
    set net [$input getNet]
  }
}

# Buffers and ties left with no load after a chain is wired anew, and their own drivers in turn
proc remove_idle_drivers {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master] && ![string match TIE* $master]} continue
      # a chain's port buffer waits for its chain, which may be wired later
      if {[string match scan_in_buffer_* [$inst getName]]} continue
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# SI of the first flop takes the scan_in buffer, each later SI the QN before it, and the buffers
# to scan_out the last QN
proc connect_chain {index insts} {
  set block [ord::get_db_block]
  set freed {}
  set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL" && [$si getNet] ne $previous} {
      lappend freed [$si getNet]
    }
    $si disconnect
    $si connect $previous
    set previous [qn_net $inst]
  }
  set entry [scan_out_entry $index]
  if {[$entry getNet] ne $previous} {
    lappend freed [$entry getNet]
  }
  $entry disconnect
  $entry connect $previous
  remove_idle_drivers [lsort -unique $freed]
}

# Every SDFH has an inverting QN, so a bit is inverted once per flop along the chain.
# chains: {index clock insts} each
proc write_chain_record {file chains} {
  set entries {}
  foreach chain $chains {
    lassign $chain index clock insts
    set names [lmap inst $insts { format "{\"name\": \"%s\", \"inverting\": true}" [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
    lappend entries [format "  {\"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"clock\": \"%s\", \"flops\": \[\n    %s\n  \]}" \
      $index $index $clock [join $names ",\n    "]]
  }
  set record [open $file w]
  puts $record "\{\"chains\": \["
  puts $record [join $entries ",\n"]
  puts $record "\]\}"
  close $record
}

# Manhattan length of the links between consecutive flops, in um
proc chain_length {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length 0.0
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    set a [$from getBBox]
    set b [$to getBBox]
    set length [expr {$length + double(abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / $dbu}]
  }
  return $length
}

# CLOCK OF EACH SCAN FLOP
# Walks back from a clock pin through gates and buffers to the clock port
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          if {[set input [$inst findITerm $pin]] ne "NULL"} break
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# ORDER BY PLACE
# A chain covers a column of the core. It climbs the west half of the column in bands, each band
# walked in alternate directions, and comes down the east half, so that it starts and ends near the
# south edge with the scan pins.
proc serpentine {flops band rising} {
  set passes {}
  foreach flop $flops {
    dict lappend passes [expr {int(floor([lindex $flop 1] / $band))}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $passes]]
  if {!$rising} {
    set keys [lreverse $keys]
  }
  set east 0
  foreach key $keys {
    set pass [lsort -real -index 0 [dict get $passes $key]]
    if {$east} {
      set pass [lreverse $pass]
    }
    lappend order {*}$pass
    set east [expr {!$east}]
  }
  return $order
}

proc column_chain {flops band} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 $half-1] $band 1] [serpentine [lrange $flops $half end] $band 0]
}

proc split_columns {flops count} {
  set flops [lsort -real -index 0 $flops]
  set columns {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * [llength $flops] / $count}]
    set last [expr {($i + 1) * [llength $flops] / $count - 1}]
    lappend columns [lrange $flops $first $last]
  }
  return $columns
}


# Scan flops by clock port, each as {x y inst} with its centre in um
proc scan_flops {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops {clk_core {} clk_fab {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] $inst]
  }
  return $flops
}

proc median_x {flops} {
  set xs [lsort -real [lmap flop $flops { lindex $flop 0 }]]
  lindex $xs [expr {[llength $xs] / 2}]
}

# PORTS BY COLUMN
# Each chain covers a column of the core, west to east, and the fabric chain the fabric flops. Its
# scan_in and scan_out sit side by side on the south edge, on the track nearest the column's median
# flop that keeps clear of every other pin of the edge.
proc place_scan_ports {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops [scan_flops]
  set targets {}
  set index 0
  foreach column [split_columns [dict get $flops clk_core] $::core_chains] {
    lappend targets $index [median_x $column]
    incr index
  }
  lappend targets $::core_chains [median_x [dict get $flops clk_fab]]

  set taken {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin]} {
      lappend taken [expr {double([$box xCenter]) / $dbu}]
    }
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::scan_port_layer]]
  set tracks [lmap x [$grid getGridX] { expr {double($x) / $dbu} }]
  set die [$block getDieArea]
  set low [expr {double([$die xMin]) / $dbu + 5.0}]
  set high [expr {double([$die xMax]) / $dbu - 5.0 - $::scan_port_spacing}]
  lassign $::scan_port_size width height

  foreach {index target} $targets {
    set best ""
    foreach x $tracks {
      if {$x < $low || $x > $high} continue
      set clear 1
      foreach other $taken {
        if {$other > $x - $::scan_port_clearance && $other < $x + $::scan_port_spacing + $::scan_port_clearance} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    if {$best eq ""} {
      error "no free place on the south edge for the ports of chain $index"
    }
    set y [expr {double([$die yMin]) / $dbu + $height / 2.0}]
    place_pin -pin_name "scan_in\[$index\]" -layer $::scan_port_layer -location [list $best $y] -pin_size $::scan_port_size
    place_pin -pin_name "scan_out\[$index\]" -layer $::scan_port_layer -location [list [expr {$best + $::scan_port_spacing}] $y] -pin_size $::scan_port_size
    lappend taken $best [expr {$best + $::scan_port_spacing}]
    puts [format "chain %d: ports at x %.3f and %.3f um, column median %.1f um" $index $best [expr {$best + $::scan_port_spacing}] $target]
  }
}

# ORDER BY CLOCK LEAF
# Once the tree stands, the flops under one leaf buffer, directly or through a clock gate that it
# drives, form a group, and a link inside a group sees little skew. Groups are dealt to the columns
# west to east by their centre, and one is split only where a column is full, so that the chains
# keep equal lengths. In a column the west half of the groups is walked upwards and the east half
# downwards, so that the chain starts and ends at its ports. Each group is walked from flop to
# nearest flop, and a step to another clock net counts as leaf_change_cost um longer, so that the
# flops of one gate stay together.
proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 0]}]
    set y [expr {$y + [lindex $flop 1]}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc leaf_columns {flops count} {
  set groups {}
  foreach flop $flops {
    set net [[[lindex $flop 2] findITerm CLK] getNet]
    set leaf $net
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set leaf [[[$driver getInst] findITerm CLK] getNet]
    }
    dict lappend groups $leaf [list {*}[lrange $flop 0 2] $net]
  }
  set groups [lsort -real -index 0 [lmap members [dict values $groups] { list {*}[centre $members] $members }]]
  set total [llength $flops]
  set columns {}
  set column {}
  set dealt 0
  foreach group $groups {
    set members [lsort -real -index 0 [lindex $group 2]]
    while {[llength $members]} {
      set limit [expr {([llength $columns] + 1) * $total / $count}]
      set part [lrange $members 0 [expr {$limit - $dealt - 1}]]
      set members [lrange $members [llength $part] end]
      lappend column [list {*}[centre $part] $part]
      incr dealt [llength $part]
      if {$dealt == $limit} {
        lappend columns $column
        set column {}
      }
    }
  }
  return $columns
}

proc nearest_walk {flops x y net} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)
                          + ([lindex $flop 3] eq $net ? 0.0 : $::leaf_change_cost)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop x y - net
  }
  return $order
}

# column: groups as {x y flops}; x y: the scan_in port
proc leaf_chain {column x y} {
  set groups [lsort -real -index 0 $column]
  set total 0
  foreach group $groups {
    incr total [llength [lindex $group 2]]
  }
  set west {}
  set east {}
  set count 0
  foreach group $groups {
    if {$count < $total / 2} {
      lappend west $group
    } else {
      lappend east $group
    }
    incr count [llength [lindex $group 2]]
  }
  set order {}
  set net ""
  foreach group [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
    set walk [nearest_walk [lindex $group 2] $x $y $net]
    lappend order {*}$walk
    lassign [lindex $walk end] x y - net
  }
  return $order
}
