# LIBRARIES
# CORNERS lists the corners to load (ss, ff); each gets its own cell and macro views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                        AO_${vt}_${kit_corner}_nldm_211120.lib.gz OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  # The macros have a typical view only, which serves both corners
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# LAYOUT AND CONSTRAINTS
foreach name {DATABASE SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name: no such file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Every cell but the physical ones needs a timing view
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} {
  error "no timing view for the cells [lrange $unlinked 0 4]"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $::env(SDC)

# CLOCKS
# A clock has its tree once its port drives a buffer or an inverter. Before that, propagated
# arrivals would follow one unbuffered net, so the checks that allow it keep ideal clocks.
set tree_built 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set buffered 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_property [$load instance] ref_name]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      set tree_built 0
    }
  }
}
if {![info exists propagate_clocks]} {
  set propagate_clocks always
}
if {$tree_built || $propagate_clocks eq "always"} {
  set_propagated_clock [all_clocks]
  set clock_timing [expr {$tree_built ? "propagated" : "propagated without a tree"}]
} else {
  set clock_timing "ideal (no tree yet)"
}
puts "clocks: $clock_timing"

# PARASITICS
# A SPEF of each corner (SPEF_SS, SPEF_FF) or one for all (SPEF) is read where present. A routed
# database without one is extracted here, and a placed one is estimated from placement.
source $platform/setRC.tcl
set parasitics ""
foreach corner $corners {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && [file exists $::env($name)]} {
    read_spef -corner $corner $::env($name)
    lappend parasitics "$corner: $::env($name)"
  }
}
if {$parasitics eq "" && [info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$parasitics eq "" && $routed} {
  set spef [file rootname $::env(TABLE)].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routing"
} elseif {$parasitics eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement (no routing)"
}
puts "parasitics: $parasitics"
set setting "clocks $clock_timing, parasitics $parasitics"

# Latest or earliest arrival (ps) at a clock pin after the rising edge of its clock, in one corner.
# The pin's rise is taken, or its fall behind an inverting tree.
proc clock_arrival {pin corner min_max} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_min rise_max fall_min fall_max]} continue
    set index [expr {$min_max eq "max" ? 1 : 0}]
    set rise [lindex [list $rise_min $rise_max] $index]
    set fall [lindex [list $fall_min $fall_max] $index]
    if {[string is double -strict $rise]} {
      lappend found $rise
    } elseif {[string is double -strict $fall]} {
      lappend found $fall
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [expr {$min_max eq "max" ? max([join $found ,]) : min([join $found ,])}]
}
