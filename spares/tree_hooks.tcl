# SPARE GATES AFTER THE TREE BUILD
# A tree net left with no load loses its buffer, and so on up the tree
proc remove_unloaded_buffers {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      error "the clock net [$net getName] kept no load and has no buffer to remove"
    }
    set input [[$driver findITerm A] getNet]
    puts "removed [$driver getName], which drove nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The builder copies a gate whose flops fall under different leaves. A spare group keeps one gate,
# so a copy's flops go back to the group's gate, and the copy leaves the leaf that it hangs on.
proc fold_spare_gate_copies {} {
  set block [ord::get_db_block]
  set copies {}
  foreach inst [$block getInsts] {
    if {[regexp "^(?:clone_\\d+_)+(${::spare_prefix}\\d+_[lindex $::spare_gate 0])\$" [$inst getName] -> original_name]} {
      lappend copies [list [$inst getName] $original_name]
    }
  }
  set count 0
  foreach copy $copies {
    lassign $copy copy_name original_name
    set inst [$block findInst $copy_name]
    set original [$block findInst $original_name]
    set gated [[$original findITerm GCLK] getNet]
    set copy_gated [[$inst findITerm GCLK] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$copy_gated getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $copy_gated
    remove_unloaded_buffers $leaf
    incr count
  }
  puts "spare gate copies folded back: $count"
}
proc tree_after {} {
  fold_spare_gate_copies
}
