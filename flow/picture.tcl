set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $out_dir/placed.def

# Cells, macros and pins, without the supply wires and rows that would hide them
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $out_dir/placed.png
