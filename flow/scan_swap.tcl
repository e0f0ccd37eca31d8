# SCAN ENABLE
set scan_net [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_net
}
# FLOPS
# Every DFFHQN flop becomes the SDFH of the same drive and threshold. Both give QN only,
# so the logic around the flop keeps its polarity and needs no inverter. SI is tied to the
# flop's own QN until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$old_master getName] -> flop flavour]} continue
  set new_master [[ord::get_db] findMaster [dict get $scan_swap $flop]$flavour]
  if {$new_master eq "NULL"} {
    error "no scan flop for [$old_master getName]"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "[$inst getName]_qn"]
  }
  dict set nets SE $scan_net
  dict set nets SI [dict get $nets QN]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan flops: $swapped"
if {!$swapped} {
  error "no flop was swapped for a scan flop"
}

# CLOCK GATES
# Clock gates that synthesis inferred have SE tied low. They take scan_en like the others, so that
# the registers behind them shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_net} {
    $enable disconnect
    $enable connect $scan_net
    incr gates
  }
}
puts "clock gates tied to scan_en: $gates"
