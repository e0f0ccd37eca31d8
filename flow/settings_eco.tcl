# HOLD ECO
set eco_hold_margin 10                       ;# ps, at both corners on extracted wires
# Setup may move by this much when the touched nets are routed again, and no further
set eco_setup_tolerance 2                    ;# ps
# Ends left with more slack than this are not held to the tolerance
set eco_setup_floor Inf                      ;# ps
# A later release's settings, read over these where its build names them
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
