source flow/scripts/open.tcl

# skew and insertion delay of the flat block's trees at one corner: the
# top's registers, each slice copy's registers, and the macros, which the
# slices' trees and the top's tree both reach
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set spef $::env(FLAT_SPEF)
read_cell_libraries $corner
read_db $::env(FLAT_DATABASE)
set clock_tree_built 1

# extracted parasitics once routed, read again after the SDC as in the
# flat timing; a placed block is estimated
if {$spef ne ""} {
  read_spef $spef
  read_sdc flow/sdc/tmu_flat_func.sdc
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source $platform/setRC.tcl
  read_sdc flow/sdc/tmu_flat_func.sdc
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set_propagated_clock [all_clocks]

# the late arrival of the rising clock at a clock pin
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {(\S+) \^ \(clock} [$path tag] -> clock]} {
      dict set found $clock [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# sinks by clock and kind: top, u_sliceN, or macros
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    set kind macros
  } elseif {[regexp {^(u_slice\d)/} $name -> copy]} {
    set kind $copy
  } else {
    set kind top
  }
  dict for {clock time} [late_arrival $pin] {
    dict lappend arrivals [list $clock $kind] $time
  }
}
if {[dict size $arrivals] == 0} {
  puts "FAIL flat_clock: no clock arrival at any register in $::env(FLAT_DATABASE)"
  exit 1
}

set handle [open $report w]
puts $handle "flat block, $corner, $parasitics: late arrival of the rising clock at each sink, ps;"
puts $handle "insertion delay is the mean, skew the spread"
puts $handle [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count least mean greatest spread]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind
  set times [dict get $arrivals $key]
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $times] \
    $least $mean $greatest [expr {$greatest - $least}]]
}
close $handle
report_clock_skew -setup -include_internal_latency -digits 1 >> $report
report_clock_skew -hold -include_internal_latency -digits 1 >> $report
puts [read [open $report]]
