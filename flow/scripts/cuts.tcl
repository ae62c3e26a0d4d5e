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
