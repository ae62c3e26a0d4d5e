# plant a fault on the alert path in a copy of a top database:
# CHECK_CASE far moves the path's cells alternately to the west and east
# edges; CHECK_CASE cut disconnects the tap_ready register's D input
set source $::env(CHECK_SOURCE)
set output $::env(CHECK_OUTPUT)

set ::env(FLOW_LEVEL) tmu
set ::env(FLOW_LEVEL_BUILD) build/tmu
source flow/scripts/open.tcl
read_cell_libraries SS
read_db $source
read_constraints

set sensor [[lindex [instances_of droop_sensor] 0] getName]
set flop_a [get_cells -of_objects [get_fanout -from [get_pins $sensor/alert] -endpoints_only -flat]]
set ready [get_cells -of_objects [get_fanin -to [get_ports tap_ready] -startpoints_only -flat]]
set end [lindex [find_timing_paths -from $flop_a -to $ready -path_delay max] 0]
set cells {}
foreach pin [[$end path] pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
    lappend cells $inst
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
if {$::env(CHECK_CASE) eq "far"} {
  set west 1
  foreach inst $cells {
    set x [expr {$west ? [$die xMin] : [$die xMax] - [[$inst getMaster] getWidth]}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [lindex [$inst getLocation] 1]
    set west [expr {!$west}]
  }
  # moved cells leave their routes behind, and the extraction of such a
  # database does not read back (STA-1670), so the planted database is a
  # placed one, timed on placement parasitics
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  [[sta::sta_to_db_inst [[$end pin] instance]] findITerm D] disconnect
}

file mkdir [file dirname $output]
write_db $output
puts "planted $::env(CHECK_CASE) on [llength $cells] cells of the alert path in $output"
