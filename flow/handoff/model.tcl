source flow/scripts/open.tcl

# The flat block's timing model at one corner, in functional mode. One
# corner a session: with several loaded, every view got the slow corner's
# clock-to-output.
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)

# the clock ports' driver is left out, since write_timing_model adds it to
# every arc of the clock
set block_views 1
set clock_tree_built 1
read_cell_libraries $corner
read_db $::env(HANDOFF_DATABASE)

# the SDC measures the clock's mean arrival when it is read, so the
# parasitics come first, and again after it for its loads
read_spef $::env(HANDOFF_SPEF)
read_sdc flow/sdc/tmu_flat_func.sdc
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model adds a data input's driver to its setup and hold arcs
# too, and the GPU top's own driver would then add its delay a second time
# (7.3 ps on tap_data[5] at SS). Each data input keeps the slew that the
# driver gives it, without the driver. sta has no command that removes a
# driving cell, so the SDC command's own call sets none.
foreach port [all_inputs -no_clocks] {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}

set name tmu_[string tolower $corner]
write_timing_model -library_name $name -cell_name tmu $model

# OpenSTA's model has only the late clock-to-output of each output, which
# is 227 ps later than the early one on res_valid at SS (the late path
# starts at the reset synchroniser). Each output's early arrival less its
# late one, at its driver without derates as the model was written, goes
# to flow/handoff/model_edit.py, which writes the early library from it.
unset_timing_derate
sta::worst_slack_cmd max
set handle [open $model.early w]
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts $handle "outline [expr {double([$die dx]) * [$die dy] / $units / $units}]"
foreach port [all_outputs] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "model: [get_full_name $port] has [llength $driver] drivers"
  }
  set shifts {}
  foreach edge {rise fall} {
    set late [get_property $driver arrival_max_$edge]
    set early [get_property $driver arrival_min_$edge]
    lappend shifts [expr {[string is double -strict $late] && [string is double -strict $early] ? $early - $late : 0}]
  }
  puts $handle "[get_full_name $port] [join $shifts]"
}
close $handle
puts "model: $model at $corner, [llength [all_outputs]] outputs' early arrivals into $model.early"
