source lp/settings.tcl
