source flow/scripts/open.tcl
source flow/scripts/backend.tcl
open_stage 5_dpl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# the clock port that reaches a flip-flop, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# scan flip-flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source $inst] $inst
  }
}

# A snake through the domain's flip-flops: bands of rows, west to east
# and back, so that each link joins neighbours. The snake is then cut into
# the domain's chains, which are contiguous stretches of it.
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# no chain ends on a synchroniser: the last flip-flop that is not one moves
# to the end
proc chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "scan chain holds only synchroniser flip-flops"
  }
  set last [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $last]
}

# a buffer between a scan port and its chain, where the port has none
proc port_buffer {name port_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  return $net
}

# scan_out is tied low in the RTL: its buffer loses the tie and is driven
# by the chain's last flip-flop; a tie cell left without load goes
proc drive_scan_out {port last} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$port is not driven by its port buffer"
  }
  # the port buffer is held at its pin (flow/scripts/port_buffers.tcl)
  # and is let go only while its input moves
  set buffer [$driver getInst]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect [[$last findITerm QN] getNet]
  $buffer setDoNotTouch $held
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

set band [expr {$scan_band * $units}]
set report [open $level_build/chains.txt w]
puts $report "# chain clock port_in port_out flops inverted; then position, flip-flop, inversions from port_in to its QN"
dict for {clock numbers} $scan_chains {
  set flops [snake [dict get $domains $clock] $band]
  set count [llength $numbers]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$length > $scan_chain_limit} {
    error "$clock: [llength $flops] flip-flops in $count chains exceed $scan_chain_limit a chain"
  }
  foreach number $numbers {
    set chain [chain_end [lrange $flops 0 [expr {$length - 1}]]]
    set flops [lrange $flops $length end]

    # scan_in through a buffer to the first SI, QN to the next SI
    set port_in [[$block findBTerm "scan_in\[$number\]"] getNet]
    set bterm_box [[lindex [[$block findBTerm "scan_in\[$number\]"] getBPins] 0] getBBox]
    set net [port_buffer scan_in_buffer_$number $port_in [list [$bterm_box xMin] [$bterm_box yMin]]]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    drive_scan_out "scan_out\[$number\]" [lindex $chain end]

    # SDFH has only QN, so every flip-flop inverts the shifted bit
    puts $report [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d %d" $number $clock $number $number \
      [llength $chain] [expr {[llength $chain] % 2}]]
    set position 0
    foreach flop $chain {
      incr position
      puts $report [format "%d %s %d" $position [$flop getName] [expr {$position % 2}]]
    }
    puts "scan chain $number on $clock: [llength $chain] flip-flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  }
}
close $report

# legal places for the port buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_1_stitch
save_stage 5_1_stitch
