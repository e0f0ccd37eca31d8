source lp/settings.tcl

# CLOCK TREE
# The leaves are balanced to 20 ps rather than 40 ps: at this period the faster cells of setup repair
# leave less hold slack between leaves, and with 40 ps the layout took 2,123 hold buffers
set clock_max_skew 20                          ;# ps
