source compact/tree_hooks.tcl

# COMMON TRUNK
# Every clk_core sink passes through the buffers from the root down to the first net with more than
# one load. With the column of set 1 and lane 0's copy left empty, the builder made one of them a
# BUFx4, which took 61 ps over its 70 um of wire; each is given the root buffer's cell, which moves
# every sink alike and leaves the skew as built.
proc strengthen_common_trunk {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $::clock_root_buffer]
  set net [$block findNet clk_core]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[$inst getMaster] ne $strong} {
      puts "common trunk: [$inst getName] from [[$inst getMaster] getName] to [$strong getName]"
      $inst swapMaster $strong
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc tree_after {} {
  fold_spare_gate_copies
  strengthen_common_trunk
}
