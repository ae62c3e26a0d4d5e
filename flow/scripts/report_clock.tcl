source flow/scripts/open.tcl
source flow/scripts/backend.tcl

# skew and insertion delay of a stage's tree, at SS and FF
set stage $::env(FLOW_CLOCK_STAGE)
open_stage_corners $stage
read_clocked_constraints
# A routed stage is timed on its extracted routes. extract_parasitics
# annotates one corner of a session with several, so its SPEF is read into
# each corner.
if {[grt::have_detailed_routes]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_build/reports/${stage}_clock.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $level_build/reports/${stage}_clock.spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set file $level_build/reports/${stage}_clock.txt

# the rising clock's arrival at a pin: {clock {corner {min early max late}}}
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock]} {
        dict set found $clock $corner $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

# macro and hardened-block masters
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [[$inst getMaster] getName]
  }
}

# late arrivals by clock, corner and kind of sink
sta::worst_slack_cmd max
set arrivals {}
set worst {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  set kind [expr {$cell in $blocks ? "macros" : "registers"}]
  dict for {clock corners} [pin_arrival $pin] {
    dict for {corner sides} $corners {
      if {[dict exists $sides max]} {
        dict lappend arrivals [list $clock $corner $kind] [dict get $sides max]
        if {$kind eq "macros"} {
          dict set worst $clock $corner [get_full_name $pin] [dict get $sides max]
        }
      }
    }
  }
}

set handle [open $file w]
puts $handle "$stage: late arrival of the rising clock at each sink, ps; insertion delay is the mean, skew the spread"
puts $handle [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count least mean greatest spread]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner kind
  set times [dict get $arrivals $key]
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind [llength $times] \
    $least $mean $greatest [expr {$greatest - $least}]]
  puts $line
  puts $handle $line
}

# each macro's clock pin
puts $handle "\nmacro clock pins, late arrival (ps)"
dict for {clock corners} $worst {
  dict for {corner pins} $corners {
    dict for {pin time} $pins {
      puts $handle [format "%-10s %-6s %8.1f  %s" $clock $corner $time $pin]
    }
  }
}
close $handle

# the timer's own skew figures, with clock reconvergence
report_clock_skew -setup -include_internal_latency -digits 1 >> $file
report_clock_skew -hold -include_internal_latency -digits 1 >> $file
