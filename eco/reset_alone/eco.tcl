source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl
package require json

# The counts and thresholds through a reset of one domain, on release
# 1.1's final top database: the changed cones of the patch, the new scan
# flip-flops beside their like registers, the dead gates swept, the chains
# and clock leaves joined, hold repaired at FF, and only the nets whose
# pins changed routed again.
set start $::env(ECO_START)
set patch [json::json2dict [read [open $::env(ECO_PATCH)]]]
set block_units 1000

read_cell_libraries FF
read_db $start
read_spef $::env(ECO_START_SPEF)
read_clocked_constraints
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The new registers go beside a register of the same block and clock, take
# its clock leaf and scan enable, and follow it in its scan chain. Both
# stages of the count reset synchroniser follow one counter bit, the first
# stage inserted last, so the chain runs through the first stage into the
# second.
set neighbours {
  u_count_reset_sync.reset_sync_stage1 u_alert.u_alert_counter.count[0]
  u_count_reset_sync.reset_n_sync      u_alert.u_alert_counter.count[0]
}
foreach threshold {droop temp} {
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set neighbours u_ring.sensor_threshold_${threshold}\[$bit\] u_ring.threshold_${threshold}\[$bit\]
  }
}

remove_fillers
set snapshot [placement_snapshot]
global_route -start_incremental

# registers of the top by their names without the cell suffix
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0 || ![regexp {^(.*)\$_\w+$} $name -> base]} continue
  dict set registers [string map {\\ {}} $base] $inst
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# nets of the new netlist, created once
set new_nets {}
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "reset_eco_[string map {\[ _ \] _} $name]"]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  dict get $new_nets $name
}

# a leaf of the cones: a port's net behind its buffer, a register's or a
# macro's output
proc leaf_net {key} {
  global block registers
  set fields [split $key :]
  switch [lindex $fields 0] {
    port {
      set net [[$block findBTerm [lindex $fields 1]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    reg {
      set base [lindex $fields 1]
      if {![dict exists $registers $base]} {
        error "leaf $key: no register $base"
      }
      return [[[dict get $registers $base] findITerm [lindex $fields 2]] getNet]
    }
    inst {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "leaf $key: no instance"
      }
      return [[$inst findITerm [lindex $fields 2]] getNet]
    }
  }
  error "leaf $key: unknown kind"
}

proc input_net {pin} {
  global block
  if {[dict exists $pin leaf]} {
    return [leaf_net [dict get $pin leaf]]
  }
  if {[dict exists $pin kept_gate]} {
    # a kept module's output, at the gate that drives it in the module
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} [dict get $pin kept_gate]]]
    if {$inst eq "NULL"} {
      error "no gate [dict get $pin kept_gate] for [dict get $pin net]"
    }
    set net [[$inst findITerm [dict get $pin kept_pin]] getNet]
    if {$net eq "NULL"} {
      error "[dict get $pin kept_gate] drives no net"
    }
    return $net
  }
  if {[dict exists $pin const]} {
    error "a constant input needs a tie cell"
  }
  new_net [dict get $pin net]
}

# new registers: scan flip-flops of the synthesised master
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set key [dict get $register key]
  set master [scan_master [[ord::get_db] findMaster [dict get $register master]]]
  # the database escapes the brackets of a register's name, as the
  # extraction writes it
  set inst [odb::dbInst_create $block $master [string map {\[ \\\[ \] \\\]} $name]]
  dict set registers $key $inst
  set neighbour [dict get $registers [dict get $neighbours $key]]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  foreach pin {CLK SE} {
    reconnect [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet]
  }
  foreach {pin bit} [dict get $register pins] {
    if {$pin ni {CLK}} {
      reconnect [$inst findITerm $pin] [new_net $bit]
    }
  }
  puts "register $name ($master) beside [$neighbour getName] on [[[$inst findITerm CLK] getNet] getName]"
}

# endpoints whose old net feeds nothing else are driven anew in place;
# others move to the new net
set old_drivers {}
set redriven {}
foreach endpoint [dict get $patch endpoints] {
  set key [dict get $endpoint key]
  set fields [split $key :]
  if {[lindex $fields 2] eq "CLK"} continue
  if {[dict exists [dict get $patch old_loads] $key]} {
    set loads [dict get [dict get $patch old_loads] $key]
    set driver [dict get $loads driver]
    if {$driver ne "null"} {
      lappend old_drivers $driver
    }
  } else {
    set loads {}
  }
  if {[lindex $fields 0] eq "inst"} {
    if {[llength [dict get $loads endpoints]] != 1 || [llength [dict get $loads gates]] != 0} {
      error "$key: its old net has other loads"
    }
    set old [$block findInst $driver]
    set iterm [$old findITerm Y]
    set net [$iterm getNet]
    touch $net
    $iterm disconnect
    dict set redriven [dict get $endpoint net] $net
    puts "endpoint $key: [$net getName] driven anew (was [$old getName])"
  } elseif {[lindex $fields 0] eq "reg" && [dict exists $registers [lindex $fields 1]]} {
    set inst [dict get $registers [lindex $fields 1]]
    set iterm [$inst findITerm [lindex $fields 2]]
    set bit [dict get $endpoint net]
    if {[dict exists $redriven $bit]} {
      set net [dict get $redriven $bit]
    } else {
      set net [new_net $bit]
    }
    if {[$iterm getNet] ne $net} {
      reconnect $iterm $net
    }
    puts "endpoint $key: [$inst getName]/[lindex $fields 2] on [$net getName]"
  } elseif {[lindex $fields 0] eq "reg" && [$block findInst [lindex $fields 1]] ne "NULL"} {
    # an input of a macro, the sensor's thresholds
    set inst [$block findInst [lindex $fields 1]]
    set iterm [$inst findITerm "[lindex $fields 2]\[[lindex $fields 3]\]"]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm [lindex $fields 2]]
    }
    if {$iterm eq "NULL"} {
      error "$key: no pin on [$inst getName]"
    }
    set bit [dict get $endpoint net]
    if {[dict exists $redriven $bit]} {
      set net [dict get $redriven $bit]
    } else {
      set net [new_net $bit]
    }
    if {[$iterm getNet] ne $net} {
      reconnect $iterm $net
    }
    puts "endpoint $key: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
  } else {
    error "$key: endpoint not found"
  }
}

# the cones' gates, placed where their pins meet, or where the old driver
# of the net that they drive stood
set new_cells {}
foreach gate [dict get $patch gates] {
  set name "reset_eco_[string trim [dict get $gate name] _]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $gate master]] $name]
  lappend new_cells $inst
  dict for {pin source} [dict get $gate inputs] {
    set net [input_net $source]
    if {$net eq "NULL" || $net eq ""} {
      error "$name/$pin: no net for $source"
    }
    reconnect [$inst findITerm $pin] $net
  }
  set bit [dict get $gate net]
  if {[dict exists $redriven $bit]} {
    reconnect [$inst findITerm [dict get $gate output]] [dict get $redriven $bit]
  } else {
    reconnect [$inst findITerm [dict get $gate output]] [new_net $bit]
  }
}
set unplaced $new_cells
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
        lassign [$owner getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "no placed pin beside [lmap inst $waiting {$inst getName}]"
  }
  set unplaced $waiting
}

# gates that drive nothing any more go, and the gates before them in turn
set removed {}
set candidates $old_drivers
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [[$iterm getInst] getName]
    }
  }
}
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAP|FILL|DECAP)} [$master getName]]} continue
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set live 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$live} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
puts "removed [llength $removed] gates that drive nothing: $removed"
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# chains: each new flip-flop follows its neighbour, and the flip-flop
# after it shifts from the new one
set chain_lines [split [string trimright [read [open $::env(ECO_CHAINS_IN)]] \n] \n]
set chain_order {}
set chain_heads {}
set current {}
foreach line $chain_lines {
  if {[string match #* $line]} continue
  if {[lindex $line 0] eq "chain"} {
    set current [lindex $line 1]
    dict set chain_heads $current $line
    dict set chain_order $current {}
    continue
  }
  dict lappend chain_order $current [string map {\\\[ \[ \\\] \]} [lindex $line 1]]
}
foreach register [dict get $patch registers] {
  set key [dict get $register key]
  set name [dict get $register name]
  set previous [dict get $registers [dict get $neighbours $key]]
  set after [string map {\\ {}} [$previous getName]]
  set found 0
  dict for {chain flops} $chain_order {
    set position [lsearch -exact $flops $after]
    if {$position < 0} continue
    set found 1
    set inst [dict get $registers $key]
    if {$position + 1 < [llength $flops]} {
      reconnect [$inst findITerm SI] [[$previous findITerm QN] getNet]
      set next [$block findInst [string map {\[ \\\[ \] \\\]} [lindex $flops [expr {$position + 1}]]]]
      if {$next eq "NULL"} {
        set next [dict get $registers [regsub {\$_\w+$} [lindex $flops [expr {$position + 1}]] {}]]
      }
      reconnect [$next findITerm SI] [[$inst findITerm QN] getNet]
      dict set chain_order $chain [linsert $flops [expr {$position + 1}] $name]
      puts "chain $chain: $name after $after"
    } else {
      # the neighbour drives the chain's scan output, so the new flip-flop goes before it
      reconnect [$inst findITerm SI] [[$previous findITerm SI] getNet]
      reconnect [$previous findITerm SI] [[$inst findITerm QN] getNet]
      dict set chain_order $chain [linsert $flops $position $name]
      puts "chain $chain: $name before $after, which ends the chain"
    }
  }
  if {!$found} {
    error "$after is on no chain"
  }
}

# only the new and moved cells are legalised
set locked [lock_unchanged $snapshot]
detailed_placement
unlock $locked
global_connect

# Hold at FF with the stage's margin; the west inputs get 6 ps more, since
# the flat block's reference register is about 3.4 ps earlier than the
# top's alone (1.0: +4.2 ps alone, +0.7 ps flat at tap_valid[2])
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set west_inputs [get_ports {tap_valid[*] tap_data[*] fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -min -6 $west_inputs
puts [format "before repair FF: worst hold slack %.1f ps, worst setup slack %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -hold -hold_margin 5 -setup_margin 0
set locked [lock_unchanged $snapshot]
detailed_placement
unlock $locked
check_placement -verbose

# routes again for the nets whose pins changed
set nets [unroute_changed $snapshot]
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
global_route -end_incremental

# The clock nets' non-default spacing stays off the nets that keep their
# wires while the changed nets are routed, as in release 1.1's ECO: with
# the rules on, the router mends some 340 spacing markers that the kit's
# rules do not ask for and rips up about 500 nets across the die. Before
# the route, the database and its nets are kept, so that nets whose wires
# come back with the same shapes get their record back (wires.py).
set before_route $level_build/8_eco_route_before
write_db $before_route.odb
write_def $before_route.def
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    error "[$net getName] has a non-default rule and a new route"
  }
  lappend rules $net $rule
  $net setNonDefaultRule NULL
}
puts "eco: non-default rules off [expr {[llength $rules] / 2}] nets for the route"
set retries [route_eco $level_build/reports/8_eco_drc.rpt 5]
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
puts "eco: $nets nets routed again, $retries routes again for pins without access"

# nets that the router wrote again on the same shapes take their record
# from before the route
write_def $level_build/8_eco_route_after.def
exec $::env(ECO_PYTHON) $::env(ECO_DIR)/wires.py $before_route.def $level_build/8_eco_route_after.def \
  $level_build/8_eco_same_shapes.txt >@ stdout
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $before_route.odb
set before_block [[$before_db getChip] getBlock]
set restored 0
foreach name [split [string trim [read [open $level_build/8_eco_same_shapes.txt]]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  set old [$before_block findNet $name]
  if {$net eq "NULL" || $old eq "NULL" || [$old getWire] eq "NULL"} {
    error "wires.py listed $name, which has no wire before the route"
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$old getWire]
  incr restored
}
odb::dbDatabase_destroy $before_db
puts "eco: $restored nets take their wire record from before the route"
filler_placement $filler_cells
check_placement -verbose
global_connect

save_stage 8_eco
write_def $level_build/8_eco.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $level_build/8_eco.v

# the new chain table
set handle [open $level_build/chains.txt w]
puts $handle [lindex $chain_lines 0]
dict for {chain flops} $chain_order {
  lassign [dict get $chain_heads $chain] word number clock port_in port_out
  puts $handle [format "chain %d %s %s %s %d %d" $number $clock $port_in $port_out [llength $flops] [expr {[llength $flops] % 2}]]
  set position 0
  foreach flop $flops {
    incr position
    puts $handle "$position [string map {\[ \\\[ \] \\\]} $flop] [expr {$position % 2}]"
  }
}
close $handle
