set ::env(CORNERS) ss
set propagate_clocks with_tree
source [file join [file dirname [info script]] timing_session.tcl]

# CELLS ON FAILING PATHS
# For each endpoint below MARGIN ps of setup slack at SS, the worst path into it: its endpoint,
# startpoint, slack and the masters of its cells, one line each
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
set out [open $::env(TABLE) w]
puts $out "# $setting, setup below $margin ps"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin / 1000.0}]] {
  set masters {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend masters [get_property [$pin instance] ref_name]
  }
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $out [join [list $end $start [format %.1f [expr {[get_property $path slack] * 1000.0}]] [join $masters ,]] "\t"]
}
close $out
