source spares/settings.tcl

# OUTLINE
# The derivative's die is fixed: a core of 2,743 sites by 664 rows inside the 4.32 um margin, and
# the die 1.2 times as high as wide. The starting utilization is the derivative's own (cells of the
# first netlist, taps and macros over the core).
set die_size {156.762 188.114}
set core_sites 2743
set core_rows 664
set utilization 0.63
set aspect_ratio 1.2

# MACRO COLUMNS
# Logic widths between the halos, west to east; the flag strip takes what is left of the core.
# Every column spans the core with one gap in its middle, and the two macros of a pair stand one
# row apart.
set west_band_width 33.5
set update_channel_width 27.0
set lookup_channel_width 17.5
set pair_gap_rows 1

# PINS
# Release 1.5's ports on the same edges and layers and in the same order, moved along the shorter
# edges; pins keep two tracks of their layer between them and stay this far from the corners
set pin_corner_margin 5.0
set pin_track_spacing 2

# PLACEMENT
set place_density 0.70

# CLOCK TREE
set tree_hooks compact/tree_hooks.tcl

# SPARE GROUPS
# Nine rows spread evenly over the core, since no column leaves a strip under or over its macros
set spare_row_count 9

# HOLD ECO
# At FF the stream port paths bind setup, and a hold buffer that the ECO puts on a port input
# (lkp_valid, 22 ps) takes that much from them. The tolerance holds where less than 250 ps is left,
# which covers clk_core at SS and leaves FF, with over 250 ps in hand, to the sign-off.
set eco_setup_floor 250                        ;# ps
