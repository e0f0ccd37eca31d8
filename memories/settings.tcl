source spares/settings.tcl

# MEMORIES
# Each count bank is two fakeram7_128x64 macros and each lookup copy four fakeram7_256x32 macros,
# with a clock gate in front of each of the 24
set count_bank_master fakeram7_128x64
set lookup_copy_master fakeram7_256x32
set memory_masters [list $count_bank_master $lookup_copy_master]
set lib_files [concat [lsearch -all -inline -not -glob $lib_files *fakeram_*] \
  [lmap master $memory_masters { string cat $lib_dir/$master.lib }]]
set lef_files [concat [lsearch -all -inline -not -glob $lef_files *fakeram_*] \
  [lmap master $memory_masters { string cat $platform/lef/$master.lef }]]
if {[info exists fast_lib_files]} {
  set fast_lib_files [lmap file $lib_files { string map {_SS_ _FF_} $file }]
}
set sram_gate_total 24
set empty_cells fakeram7_.*

# OUTLINE
# Release 1.5's die, core, pins and M9 supply stripes. The starting utilization is the derivative's
# own (cells of the first netlist, taps and macros over the core).
set utilization 0.537

# MACRO COLUMNS
# Logic widths between the halos, west to east; the flag strip takes what is left of the core. A bank
# column holds four pairs, the two macros of a pair one row apart, and a copy column four quarters,
# both spread over the core's height with the end ones flush with its edges.
set west_band_width 37.9
set update_channel_width 30.2
set lookup_channel_width 19.0
set pair_gap_rows 1

# POWER GRID
# M9 stays as in release 1.5 (the block's supply pins); M8 has twice release 1.5's straps, and M7
# straps stand over the macro columns
set strap_m8 {1.6 10.8}
set macro_strap_m7 {0.544 5.4}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set tree_hooks memories/tree_hooks.tcl

# SPARE GROUPS
set spare_row_count 9
