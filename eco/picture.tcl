set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}
read_def $out_dir/final/kde_engine.def

# ECO CELLS
# The cells that the ECO added are highlighted, over the whole block and in a close view of them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach line [lrange [split [read [set listing [open $out_dir/reports/eco_cells.txt]]] \n] 1 end] {
  if {![regexp {^(\S+)} $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no ECO cell $name in the final layout"
  }
  select -type Inst -name [$inst getName] -highlight 0
  lappend boxes [$inst getBBox]
}
close $listing
set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set margin [expr {5 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
  expr {double($value) / $dbu}
}]
puts "ECO cells: [llength $boxes], within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Wires are left out, so that the highlighted cells show
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list Instances/Physical/Fill\ cell false]]
set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $die_area {*}$options $::env(PICTURE_OUT)
save_image -resolution 0.05 -area $area {*}$options $::env(PICTURE_CLOSE)
exit
