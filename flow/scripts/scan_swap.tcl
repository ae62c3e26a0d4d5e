source flow/scripts/open.tcl
open_stage 2_floorplan

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN becomes the
# SDFH of its drive and Vt by hand. Both have QN, so the netlist keeps its
# sense. SE goes to scan_en; SI stays open for the stitch stage.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan [scan_master $master]
  if {$scan eq $master} continue

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan $name]
  $inst setLocation {*}$location
  $inst setOrient $orientation
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flip-flops now SDFH, SE on [$scan_enable getName]"

global_connect
report_stage 3_scan
save_stage 3_scan
