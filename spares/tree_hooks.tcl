# SPARE GATES AFTER THE TREE BUILD
# The builder copies a gate whose flops fall under different leaves. A spare group keeps one gate,
# so a copy's flops go back to the group's gate, and the copy leaves the leaf that it hangs on.
proc fold_spare_gate_copies {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^clone_\\d+_(${::spare_prefix}\\d+_[lindex $::spare_gate 0])\$" [$inst getName] -> original_name]} continue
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
    set loads 0
    foreach iterm [$leaf getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      error "the leaf net [$leaf getName] kept no load after $original_name's copy left it"
    }
    incr count
  }
  puts "spare gate copies folded back: $count"
}
proc tree_after {} {
  fold_spare_gate_copies
}
