# HOLD ECO
set eco_hold_margin 10                       ;# ps, at both corners on extracted wires
# Setup may move by this much when the touched nets are routed again, and no further
set eco_setup_tolerance 2                    ;# ps
