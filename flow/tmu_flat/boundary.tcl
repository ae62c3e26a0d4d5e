source flow/scripts/open.tcl

# Load and slew at the slice inputs as one level reads them: the top alone
# reads the slice's pin in its view, the flat block the slice's port buffer
# behind it. One corner a session; the parasitics come before the SDC and
# again after it, as in flow/tmu_flat/timing.tcl.
set database $::env(BOUNDARY_DATABASE)
set spef $::env(BOUNDARY_SPEF)
set corner $::env(BOUNDARY_CORNER)
set output $::env(BOUNDARY_OUTPUT)
set slice_pins {fill_data[0] fill_data[64] fill_data[122] fill_valid req_valid[0] req_addr[0] req_frac[0]}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

read_cell_libraries $corner
read_db $database
read_spef $spef
set clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
read_spef $spef

proc net_load {net} {
  utl::teeStringBegin
  report_net -digits 3 [get_full_name $net]
  set text [utl::teeStringEnd]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
    error "boundary: no total capacitance for [get_full_name $net]"
  }
  return $load
}

# The top alone reads the slice's pin. The flat block has no slice pins,
# and its nets keep the top's names: the top's record names each net, and
# the pin is that net's load inside the slice copy.
proc flat_pin {slice net_name} {
  set net [get_nets $net_name]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match $slice/* [get_full_name $load]]} {
      return $load
    }
  }
  error "boundary: no load of $net_name inside $slice"
}

proc record {handle key pin} {
  set net [get_nets -of_objects $pin]
  puts $handle [format "%s\t%s\t%s\t%.3f\t%.1f" $key [get_full_name $net] [get_full_name $pin] [net_load $net] \
    [get_property $pin slew_max]]
}

set handle [open $output w]
if {$level eq "tmu"} {
  foreach name $slice_pins {
    foreach slice $slices {
      record $handle $slice/$name [get_pins $slice/$name]
    }
  }
} else {
  set top_record [open $::env(BOUNDARY_TOP)]
  foreach line [split [string trim [read $top_record]] \n] {
    lassign [split $line \t] key net_name
    record $handle $key [flat_pin [lindex [split $key /] 0] $net_name]
  }
  close $top_record
}
close $handle
puts "boundary: slice inputs into $output"
