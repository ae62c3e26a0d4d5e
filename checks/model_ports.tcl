# The block's ports timed alone (checks/model_ports.sdc), one line a port:
# its setup and hold slack. CHECK_VIEW is "layout" (the flat block's
# database and its extraction, in openroad) or "model" (the timing model in
# a wrapper netlist, in sta).
set table $::env(CHECK_TABLE)

proc stop {text} {
  puts "FAIL handoff_model: $text"
  exit 1
}

# sta has no message filter, which the platform's suppressions call
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set ::env(FLOW_LEVEL) tmu_flat
set ::env(FLOW_LEVEL_BUILD) [file dirname $table]
source flow/scripts/open.tcl

# after open.tcl, whose settings loop over the corners
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
read_cell_libraries $corner

if {$view eq "layout"} {
  foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF)] {
    if {![file exists $file]} {
      stop "$corner: no $file"
    }
  }
  read_db $::env(CHECK_DATABASE)
  read_sdc checks/model_ports.sdc
  read_spef $::env(CHECK_SPEF)
} else {
  # the late library for setup, the early one for hold
  foreach {side file} [list max $::env(CHECK_LIBERTY) min $::env(CHECK_EARLY_LIBERTY)] {
    if {![file exists $file]} {
      stop "$corner: no $file"
    }
    read_liberty -$side $file
  }
  read_verilog $::env(CHECK_WRAPPER)
  link_design tmu_wrapper
  read_sdc checks/model_ports.sdc
}

# clocks and supplies have no slack of their own
set clocks [get_ports {clk ring_clk}]
set lines {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $clocks $port] >= 0 || $name in {VDD VSS}} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  lappend lines [format "%s %s %s %s" $name [get_property $port direction] $setup $hold]
}
if {[llength $lines] == 0} {
  stop "$corner $view: no port timed"
}
set handle [open $table w]
puts $handle "# $view $corner: port, direction, setup slack (ps), hold slack (ps)"
puts $handle [join [lsort -dictionary $lines] \n]
close $handle
puts "$view $corner: [llength $lines] ports into $table"
