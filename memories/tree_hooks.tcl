source compact/tree_hooks.tcl
