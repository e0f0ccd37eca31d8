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
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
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
      if {![string match BUF* $master] && ![string match TIE* $master]} continue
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
