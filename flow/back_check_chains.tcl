proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers and inverters (the clock inverters too, which timing repair
# may use on data nets) to a flop's QN or a port: {name inversions}
proc chain_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $inversions]
      }
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      return [list "undriven [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list [$inst getName] $inversions]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list "logic $master [$inst getName]" $inversions]
    }
  }
}

# The record as the stitch writes it, one flop a line: {scan_in scan_out clock flops} of each chain
proc read_chain_record {record_file} {
  set channel [open $record_file]
  set chains {}
  foreach line [split [read $channel] \n] {
    if {[regexp {"scan_in": "([^"]+)", "scan_out": "([^"]+)", "clock": "([^"]+)"} $line -> scan_in scan_out clock]} {
      lappend chains [dict create scan_in $scan_in scan_out $scan_out clock $clock flops {}]
    } elseif {[regexp {"name": "((?:[^"\\]|\\.)*)"} $line -> name]} {
      set chain [lindex $chains end]
      dict lappend chain flops [string map [list "\\\\" "\\" "\\\"" "\""] $name]
      lset chains end $chain
    }
  }
  close $channel
  return $chains
}

# Holds every chain of the database to the record: the same flops in the same order, and only
# buffers or pairs of inverters between them. Prints each difference and returns their count.
proc check_chains {record_file} {
  set block [ord::get_db_block]
  set faults 0
  foreach chain [read_chain_record $record_file] {
    set expected [concat [list "port [dict get $chain scan_in]"] [dict get $chain flops]]
    set links [lrange $expected 0 end-1]
    set sinks [lrange $expected 1 end]
    foreach source $links sink $sinks {
      set inst [$block findInst $sink]
      if {$inst eq "NULL"} {
        puts "chain [dict get $chain scan_in]: no flop $sink"
        incr faults
        continue
      }
      lassign [chain_source [[$inst findITerm SI] getNet]] found inversions
      if {$found ne $source || $inversions % 2} {
        puts "chain [dict get $chain scan_in]: $sink/SI comes from $found with $inversions inversions, not from $source"
        incr faults
      }
    }
    set out [[$block findBTerm [dict get $chain scan_out]] getNet]
    lassign [chain_source $out] found inversions
    if {$found ne [lindex $expected end] || $inversions % 2} {
      puts "chain [dict get $chain scan_in]: [dict get $chain scan_out] comes from $found with $inversions inversions"
      incr faults
    }
  }
  return $faults
}
