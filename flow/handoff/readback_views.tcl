# The abstract and every library of the hand-off read back: the abstracts
# with the technology LEF, each Liberty file on its own
set views $::env(HANDOFF_VIEWS)
set failed 0

proc judge {passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] handoff_readback: views: $text"
  if {!$passed} {
    set ::failed 1
  }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef {tmu.lef droop_sensor.lef} {
  judge [expr {![catch {read_lef $views/$lef} error]}] "$lef reads with the technology LEF"
}
set master [[ord::get_db] findMaster tmu]
if {$master eq "NULL"} {
  judge 0 "no macro tmu in tmu.lef"
} else {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set signals 0
  set supplies 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      incr signals
    }
  }
  judge [expr {[$master getType] eq "BLOCK" && $supplies == 2}] [format "macro tmu, %s, %.3f x %.3f um, %d signal and %d supply pins" \
    [$master getType] [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] $signals $supplies]
}

foreach lib [lsort [glob -nocomplain $views/tmu_*.lib $views/droop_sensor_*.lib]] {
  judge [expr {![catch {read_liberty $lib} error]}] "[file tail $lib] reads"
}
exit $failed
