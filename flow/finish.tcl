source [file join [file dirname [info script]] back_session.tcl]
set ::clock_tree_built 1
open_stage $out_dir/eco.odb
set final_dir $out_dir/final
file mkdir $final_dir

# SCAN CHAINS
# The routed chains must still be the recorded ones
source [file join [file dirname [info script]] back_check_chains.tcl]
set chain_faults [check_chains $out_dir/scan_chains.json]
if {$chain_faults} {
  error "$chain_faults scan chain links differ from $out_dir/scan_chains.json"
}

# OPEN ENDS IN EACH MODE
# Listed for the report; the constraints are mended at their source
set open_ends {}
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
  set file [open $report_dir/final_checks_$mode.txt w]
  puts $file $found
  close $file
  lappend open_ends "unconstrained_$mode [regexp -all -line {^  \S} $found]"
}
set_mode func

# NETLIST AND DEF
write_def $final_dir/kde_engine.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $final_dir/kde_engine.v

# GDS
# The fakeram macros have no layout in the platform and stay empty cells, read as black boxes
if {![info exists empty_cells]} {
  set empty_cells fakeram_.*
}
exec klayout -zz -rd def_file=$final_dir/kde_engine.def -rd gds_file=$final_dir/kde_engine.gds -rd tech_file=$layer_tech \
  -rd lefs=[join $lef_files] -rd cells=[join $cell_gds] -rd empty=$empty_cells \
  -r [file join [file dirname [info script]] back_stream.py] >@ stdout 2>@ stderr

# REPORTS
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_report final [concat [list "scan_chain_faults $chain_faults"] $open_ends]
