# EDGES BY INTERFACE
set west_north {}
set west_south {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    acc_* { lappend west_north $name }
    lkp_* { lappend west_south $name }
    flg_* { lappend east $name }
    ahb_* - clk_* - rst_* - scan_* { lappend south $name }
    default { error "port $name has no edge" }
  }
}

# SIDES AND LAYERS
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -pin_names $west_north -region left:$middle-$die_top
set_io_pin_constraint -pin_names $west_south -region left:0-$middle
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $west_layers -ver_layers $south_layers -corner_avoidance 5
