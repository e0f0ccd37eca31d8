# ARGUMENTS
lassign $argv mode out_dir sdc_file smooth_width
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first so that it gives the flops and the time unit; SLVT is there for late paths.
# The SRAM models are in ns and pF, so they are read last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
# Further memory views of the kit that a release builds on, named without their extension
if {[info exists ::env(SYNTH_MACROS)]} {
  foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
  }
}

# CELLS
# Only rising flops with a scan twin (DFFHQN to SDFH) are mapped; the layout swaps them after the
# floorplan. Latches, falling flops and the weakest cells stay out, as in the platform.
set_dont_use {DFFHQx4_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
read_rtl -top kde_engine -parameter SMOOTH_WIDTH=$smooth_width -ignore_assertions $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
if {$mode eq "units"} {
  set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
if {$mode eq "units"} {
  synthesize
  report_results > $out_dir/results.txt
  write_netlist $out_dir/kde_engine_units.v

  # Cells of each unit below the top, summed over its instances and the modules inside it
  set modules {}
  set module ""
  set netlist [open $out_dir/kde_engine_units.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
      dict set modules $module {}
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type name]} {
      dict lappend modules $module $type
    }
  }
  close $netlist
  proc flat_count {modules module} {
    set count 0
    foreach type [dict get $modules $module] {
      if {[dict exists $modules $type]} {
        incr count [flat_count $modules $type]
      } else {
        incr count
      }
    }
    return $count
  }
  set units {}
  set own 0
  foreach type [dict get $modules kde_engine] {
    if {[dict exists $modules $type]} {
      regsub {(\$[0-9]+|__[0-9a-f]+)$} $type {} unit
      dict incr units $unit,instances
      dict incr units $unit,cells [flat_count $modules $type]
    } else {
      incr own
    }
  }
  set table [open $out_dir/cells_by_unit.tsv w]
  puts $table "unit\tinstances\tcells"
  foreach key [lsort [dict keys $units *,cells]] {
    set unit [lindex [split $key ,] 0]
    puts $table "$unit\t[dict get $units $unit,instances]\t[dict get $units $key]"
  }
  puts $table "kde_engine (top)\t1\t$own"
  puts $table "total\t\t[flat_count $modules kde_engine]"
  close $table
} else {
  synthesize -stages $out_dir/stages
  write_hints $out_dir/hints
  report_results > $out_dir/results.txt
  report_estimate -path_count 4 > $out_dir/estimate.txt
  report_cell_usage -flat > $out_dir/cells.txt
  report_checks -path_count 20 > $out_dir/paths.txt
  write_netlist -flat $out_dir/kde_engine.v
}
