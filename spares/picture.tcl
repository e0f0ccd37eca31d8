set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}
read_def $out_dir/final/kde_engine.def

# Cells and macros with the spare cells highlighted, without wires and fillers
select -type Inst -name spare_g* -highlight 0
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option [list Instances/Physical/Fill\ cell false] \
  $::env(PICTURE_OUT)
