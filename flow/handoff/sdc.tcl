source flow/scripts/open.tcl

# One mode's constraints as the timer holds them after reading the flow's
# SDC on the final database at SS: every budget with its reference pin,
# and no source of /opt/signoff/sdc.tcl, which integration does not have
set source $::env(HANDOFF_SDC_SOURCE)
set output $::env(HANDOFF_SDC)
set clock_tree_built 1
read_cell_libraries SS
read_db $::env(HANDOFF_DATABASE)

# the SDC measures the clock's mean arrival when it is read, so the
# parasitics come first
read_spef $::env(HANDOFF_SPEF)
read_sdc $source
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $output.body

# write_sdc names each library cell with its library, which is the
# corner's for the sensor (droop_sensor_ss); any library will do
set handle [open $output.body]
set text [read $handle]
close $handle
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
file delete $output.body
set handle [open $output w]
puts $handle "# written by flow/handoff/sdc.tcl from $source on $::env(HANDOFF_DATABASE), SS"
puts $handle "# times in ps, capacitance in fF"
puts -nonewline $handle $text
close $handle
puts "sdc: $output, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps at SS"
