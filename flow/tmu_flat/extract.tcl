source flow/scripts/open.tcl

# The technology LEF gives the cuts no resistance, and extraction reads it
# from the layers: each cut takes the kit's figure from setRC.tcl (in
# kilohms there), and V9, which the kit leaves out, V8's.
proc set_cut_resistances {} {
  global platform
  set tech [ord::get_db_tech]
  set handle [open $platform/setRC.tcl]
  set ohms {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> cut kohms]} {
      dict set ohms $cut [expr {$kohms * 1000.0}]
    }
  }
  close $handle
  if {![dict exists $ohms V8]} {
    error "set_cut_resistances: no V8 in $platform/setRC.tcl"
  }
  if {![dict exists $ohms V9]} {
    dict set ohms V9 [dict get $ohms V8]
  }
  dict for {cut value} $ohms {
    [$tech findLayer $cut] setResistance $value
    puts "cut $cut: $value ohm"
  }
}

# one set of extraction rules serves every ASAP7 corner
read_cell_libraries SS
read_db $::env(FLAT_DATABASE)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
