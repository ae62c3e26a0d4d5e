source flow/scripts/open.tcl

# The routed slice's timing model at one corner, as flow/scripts/write_views.tcl
# writes it for the top, but with no driving cell on the data inputs. Each
# data input keeps the slew that its driver gives it. write_timing_model adds
# an input's driver to the setup and hold arcs of that input; this model,
# compared with the released one, shows how much.
set corner $::env(FLOW_CORNER)
set model $::env(VIEW_DRIVERS_MODEL)

set block_views 1
set ::clock_tree_built 1
open_stage 6_final $corner
set_propagated_clock [all_clocks]
read_spef $level_build/6_final_cuts.spef

set inputs [all_inputs -no_clocks]
if {[llength $inputs] == 0} {
  error "view_drivers: the slice has no data inputs"
}
foreach port $inputs {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}
file mkdir [file dirname $model]
write_timing_model -library_name tmu_slice_[string tolower $corner] -cell_name tmu_slice $model
