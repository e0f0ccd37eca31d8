source spares/tree_hooks.tcl

# SRAM GATES APART
# Each gate stands at the sink of its tree net that is nearest its macro, and gates of neighbouring
# macros can end up side by side. Three gates, their drivers and two tree buffers then shared a VSS
# rail that is fed from one end beside set 0's bank 1, and the static drop there read 3.9 %. A gate
# within sram_gate_spacing of one placed before it moves in steps of that size toward its own
# macro's pin row, and is fed through a buffer at the pin where it is then out of reach.
set sram_gate_spacing 6.0                      ;# um

proc sram_gates_after {gates} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spacing [expr {int($::sram_gate_spacing * $dbu)}]
  set core [[ord::get_db_block] getCoreArea]
  set placed {}
  foreach entry $gates {
    lassign $entry gate pin
    lassign [$gate getLocation] x y
    set pin_y [[$pin getBBox] yCenter]
    set step [expr {$pin_y >= $y ? $spacing : -$spacing}]
    set moved 0
    while {1} {
      set near 0
      foreach other $placed {
        lassign $other other_x other_y
        if {abs($other_x - $x) < $spacing && abs($other_y - $y) < $spacing} {
          set near 1
        }
      }
      if {!$near || $moved >= 8} break
      set y [expr {$y + $step}]
      if {$y < [$core yMin] || $y > [$core yMax] - $spacing} {
        set step [expr {-$step}]
        set y [expr {$y + 2 * $step}]
      }
      incr moved
    }
    lappend placed [list $x $y]
    if {!$moved} continue
    $gate setDoNotTouch 0
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    gate_driver $gate
    set pin_box [$pin getBBox]
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    set repeat [expr {$distance > $::sram_gate_reach * $dbu}]
    drive_macro $gate $pin $repeat
    $gate setDoNotTouch 1
    puts [format "%s moved %.1f um, %.1f um from the pin%s" [$gate getName] [expr {$moved * $::sram_gate_spacing}] \
      [expr {double($distance) / $dbu}] [expr {$repeat ? " through a buffer" : ""}]]
  }
}
