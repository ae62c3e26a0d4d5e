set level $::env(FLOW_LEVEL)
set level_build $::env(FLOW_LEVEL_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file flow/sdc/${level}_func.sdc
file mkdir $level_build/reports
source flow/$level/settings.tcl
source flow/scripts/report.tcl

# cells and macros of the level; timing at the slow corner only
proc read_views {} {
  global platform macro_lefs macro_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_cell_libraries
}

# one corner a session: SS unless the session names another
proc read_cell_libraries {{corner SS}} {
  global platform macro_libs
  source $platform/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform sdc_file
  set ::flow_scan_free 1
  read_sdc $sdc_file
  source $platform/setRC.tcl

  # the platform gives M8 and M9 no resistance, which stops power-grid
  # analysis; these are the extraction rules' figures
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

# a database of an earlier stage
proc open_stage {stage {corner SS}} {
  global level_build
  read_cell_libraries $corner
  read_db $level_build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global level_build
  write_db $level_build/$stage.odb
}

proc compare_names {a b} {
  set names [list [$a getName] [$b getName]]
  if {[lindex $names 0] eq [lindex $names 1]} {
    return 0
  }
  expr {[lsort -dictionary $names] eq $names ? -1 : 1}
}

# the scan flop that replaces a flop: DFFHQNx<n> becomes SDFHx<n>, both
# with QN, in the same Vt; other masters stay
proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return $master
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
