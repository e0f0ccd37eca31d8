# MODE CONSTRAINTS WITHOUT PORT DRIVERS
# The constraints of the mode named by views_mode (func unless set), from the file that SDC_FUNC or
# SDC_SHIFT names where the build sets it, are read with set_driving_cell turned into a no-op. A
# timing model can count a port's driving cell into every arc that starts there (about 25 ps from the
# clock port on ASAP7), and the top then adds its own driver again, so the views are written from
# undriven ports.
set views_mode_name [expr {[info exists ::views_mode] ? $::views_mode : "func"}]
set views_sdc [file join [file dirname [info script]] kde_engine.$views_mode_name.sdc]
if {[info exists ::env(SDC_[string toupper $views_mode_name])]} {
  set views_sdc $::env(SDC_[string toupper $views_mode_name])
}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source $views_sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
