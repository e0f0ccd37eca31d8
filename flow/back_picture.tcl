set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram_256x128.lef fakeram7_128x64.lef fakeram7_256x32.lef} {
  read_lef $platform/lef/$lef
}
read_def $out_dir/final/kde_engine.def

# Cells, macros and signal wires, without the supply wires and the fillers
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$out_dir/final.png"}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Instances/Physical/Fill\ cell false] \
  $picture
