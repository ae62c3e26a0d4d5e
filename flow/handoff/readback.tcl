# The hand-off netlist, parasitics and one mode's SDC read back together
# in sta, as integration reads them: the top's netlist with the slice's in
# each copy, each level's SPEF, and the SDC alone, at SS
set netlist $::env(HANDOFF_NETLIST)
set top_spef $::env(HANDOFF_TOP_SPEF)
set slice_spef $::env(HANDOFF_SLICE_SPEF)
set sdc $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)

proc judge {passed text} {
  global mode
  puts "[expr {$passed ? {PASS} : {FAIL}}] handoff_readback: $mode: $text"
  if {!$passed} {
    set ::failed 1
  }
}
set failed 0

# sta has no message filter, which the platform's suppressions call
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source flow/scripts/open.tcl
read_cell_libraries SS

read_verilog $netlist
link_design tmu
set slices [get_cells -filter "ref_name == tmu_slice" *]
judge [expr {[llength $slices] == 4}] "$netlist links tmu with [llength $slices] tmu_slice copies"

# the SDC before the parasitics, since loads set after them are timed
# wrongly until they are read again
judge [expr {![catch {read_sdc $sdc} error]}] "$sdc reads alone[expr {[info exists error] && $error ne {} ? ": $error" : {}}]"
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

foreach {delay check} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  judge [expr {$worst >= 0}] [format "worst %s slack %.1f ps at SS, %s and %s in each copy" $check $worst $top_spef $slice_spef]
}
report_parasitic_annotation
exit $failed
