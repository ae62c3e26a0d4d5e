set database $::env(CHECK_DATABASE)

proc judge {passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] alert_slack: $text"
  if {!$passed} {
    set ::failed 1
  }
}

proc stop {text} {
  judge 0 $text
  exit 1
}

# the flow's libraries at SS and its functional constraints
set ::env(FLOW_LEVEL) tmu
set ::env(FLOW_LEVEL_BUILD) build/tmu
source flow/scripts/open.tcl
read_cell_libraries SS
read_db $database
read_constraints

# extracted parasitics once routed, else estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  # extract_parasitics alone leaves the timer without wires (report_net
  # reads 0.00 fF of wire), so the extraction goes through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $database]_alert.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics, ideal clocks"
}

# flop A: the registers that capture the sensor's alert; the ready
# register: the register behind the tap_ready port
set sensors [instances_of droop_sensor]
if {[llength $sensors] != 1} {
  stop "$database: [llength $sensors] droop_sensor instances, not 1"
}
set sensor [[lindex $sensors 0] getName]
set flop_a [get_cells -quiet -of_objects [get_fanout -from [get_pins $sensor/alert] -endpoints_only -flat]]
set ready [get_cells -quiet -of_objects [get_fanin -to [get_ports tap_ready] -startpoints_only -flat]]
if {[llength $flop_a] == 0 || [llength $ready] == 0} {
  stop "$database: no register captures $sensor/alert, or none drives tap_ready"
}

# the two hops of the alert stop, setup at SS
set legs [list "$sensor to flop A" $sensor $flop_a "flop A to the tap_ready register" $flop_a $ready]
foreach {leg from to} $legs {
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $ends] == 0} {
    stop "$database: no path $leg"
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set start [get_full_name [get_property $end startpoint]]
  judge [expr {$slack >= 0}] [format "%s: %s to %s, setup slack %.1f ps at SS (%s; %s)" \
    $leg $start [get_full_name [$end pin]] $slack $parasitics $database]
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
}
exit [info exists ::failed]
