# Hold slack of every endpoint in the fast functional scene, as the flow's own timing sees it
source flow/back_session.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE) func
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  error "PARASITICS must be placement or extracted, not $::env(PARASITICS)"
}

set table [open $::env(TABLE) w]
puts $table "endpoint\tslack_ps"
set count 0
foreach end [find_timing_paths -scenes ff_func -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [[$end path] pin]]
  puts $table [format "%s\t%.2f" [string map {\\ {}} $pin] [sta::time_sta_ui [$end slack]]]
  incr count
}
close $table
if {!$count} {
  error "no hold paths in ff_func"
}
puts "hold endpoints: $count"
