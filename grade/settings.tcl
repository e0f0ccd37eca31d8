source spares/settings.tcl

# CLOCK TREE
set tree_hooks grade/tree_hooks.tcl
