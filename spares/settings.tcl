source fast/settings.tcl
source spares/groups.tcl

# SRAM GATE CLOCK PINS
# Each SRAM gate's clock pin is fed through a buffer of its own beside the gate, so that the tree
# net above it carries one small input and the gate's pin sees the slew of a short wire
set sram_gate_driver BUFx4f_ASAP7_75t_L

# CLOCK TREE
set tree_hooks spares/tree_hooks.tcl
# The leaves are balanced to 30 ps. At release 1.3's 20 ps the builder's own reserve for cells,
# legalizing and routing (about 49 ps) took up the whole limit, and on this release's placements it
# built the tree a level deeper, 40 to 60 ps later, in five of eight trial builds. At 30 ps it met the
# limit with 25 ps.
set clock_max_skew 30

# HOLD ECO
# The shift mode keeps about 6 ns of setup slack, and hold repair on its scan links may take 20 ps
# or more of it. The tolerance holds where less than 2 ns is left, which covers both functional
# clocks at SS and FF (clk_fab keeps about 1,050 ps at FF).
set eco_setup_floor 2000                       ;# ps
