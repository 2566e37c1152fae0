# patuxent_pb clock tree: trunk from the south gap to a root below the link cluster, tree from there

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# SRAM clock pins leave the net, so that the tree builder puts no SRAM on a macro tree of its own
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[$iterm getNet] ne $clock_net} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on clk" }
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
if {[llength $sram_clock_pins] != 16 + 2 * 8} {
  error "expected 32 SRAM clock pins, found [llength $sram_clock_pins]"
}

# Root below the link cluster on the south gap's centre line, fed by a trunk from the clk pin
set link_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {$link_box eq ""} {
    set link_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $link_box x0 y0 x1 y1
    set link_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[lindex $link_box 1] / double($dbu) - $clock_root_clearance}]

set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
place_at $root $trunk_x $root_y

set stages [expr {int(ceil($root_y / $clock_trunk_spacing)) - 1}]
set driven [$root findITerm A]
set root_input_net ""
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set net [odb::dbNet_create $block clock_trunk_net_$stage]
  $net setSigType CLOCK
  $driven connect $net
  if {$root_input_net eq ""} { set root_input_net $net }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_trunk_buffer] clock_trunk_$stage]
  [$buffer findITerm Y] connect $net
  place_at $buffer $trunk_x [expr {$root_y * $stage / ($stages + 1)}]
  set driven [$buffer findITerm A]
}
$driven connect $clock_net
puts [format "Clock trunk: %d buffers from the clk pin to the root at (%.1f, %.1f)" $stages $trunk_x $root_y]

# Bank clock gates branch off at the root's input, ahead of the root and its tree, through a chain
# of trunk buffers along the spine and then up or down the bank channel. Each bank gate drives 256
# registers through a tree of its own, so from the tree's leaves it would clock them 35 to 50 ps
# late, and a late branch cannot be balanced by adding delay. From here the gate starts early, and
# the balancing below adds the delay it needs.
lassign [location $root] root_x root_y
for {set bank 0} {$bank < 8} {incr bank} {
  set gate [$block findInst "u_data_store.gen_bank\\\[$bank\\\].u_bank.u_clock_gate"]
  if {$gate eq "NULL"} { error "bank $bank: clock gate not found" }
  lassign [location $gate] gate_x gate_y
  set length [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
  set count [expr {max(1, int(ceil($length / $clock_trunk_spacing)))}]
  set input [$gate findITerm CLK]
  set net [$input getNet]
  $input disconnect
  set driven $input
  for {set stage $count} {$stage >= 1} {incr stage -1} {
    # The point at this share of the way along the spine, then along the channel
    set along [expr {$length * $stage / ($count + 1)}]
    set across [expr {abs($gate_x - $root_x)}]
    if {$along <= $across} {
      set x [expr {$root_x + ($gate_x > $root_x ? 1 : -1) * $along}]
      set y $root_y
    } else {
      set x $gate_x
      set y [expr {$root_y + ($gate_y > $root_y ? 1 : -1) * ($along - $across)}]
    }
    set branch [odb::dbNet_create $block clock_bank_net_${bank}_$stage]
    $branch setSigType CLOCK
    $driven connect $branch
    set buffer [odb::dbInst_create $block [$db findMaster $clock_trunk_buffer] clock_bank_${bank}_$stage]
    [$buffer findITerm Y] connect $branch
    place_at $buffer $x $y
    set driven [$buffer findITerm A]
  }
  $driven connect $root_input_net
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  puts [format "bank %d clock gate: %d buffers from the root's input, %.1f um" $bank $count $length]
}

# Tree below the root and the clock gates, pclk's tree from its pin
set clock_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
# The names go as one string: a Tcl list braces the escaped ones, which the tree builder then cannot find
clock_tree_synthesis -clk_nets [join $clock_nets " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# The branches are balanced on global-route parasitics, with the global route of the next stage.
# After the tree of the first closure pass the register spread was 39.8 ps on the placement estimate
# and 200.9 ps on global-route parasitics, with the bank registers 90 ps early (runs/closure_pass1.rst).
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations $congestion_iterations -allow_congestion {*}$global_route_args

# The clock gate above a clock net, or none
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[dict exists $::gate_cache $net]} { return [dict get $::gate_cache $net] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  error "clock net [$net getName] is deeper than 40 stages"
}
proc register_clock_pins {} {
  return [lmap pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? [continue] : $pin}
  }]
}

# Mean arrival at the slow corner of the registers behind each clock gate, and of the ungated ones
proc branch_means {} {
  set ::gate_cache {}
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [register_clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [clock_gate_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    set arrival [clock_arrival $pin clk slow]
    if {$arrival eq ""} continue
    dict lappend sums [expr {$gate eq "" ? "ungated" : [$gate getName]}] $arrival
  }
  return [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# TritonCTS does not balance the trees behind the clock gates against the rest when it is given the
# net list, and puts the gates on a tree of their own. Each round, a gate whose registers arrive early
# gets as many more delay buffers in front of it as fit in the difference, until each is within half
# a buffer's delay. A gate left late is reported.
set delays 0
for {set round 0} {$round < $gate_balance_rounds} {incr round} {
  set means [branch_means]
  set ungated [dict get $means ungated]
  set added 0
  global_route -start_incremental
  dict for {gate mean} $means {
    if {$gate eq "ungated"} continue
    set early [expr {$ungated - $mean}]
    puts [format "round %d: %s %.1f ps early" $round $gate $early]
    set count [expr {int(round($early / $gate_balance_delay))}]
    if {$count < 1} continue
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    for {set i 0} {$i < $count} {incr i} {
      set net [$clock_pin getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $gate_delay_buffer] clock_gate_delay_$delays]
      set delayed [odb::dbNet_create $block clock_gate_delay_net_$delays]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin disconnect
      $clock_pin connect $delayed
      place_at $buffer {*}[location $inst]
      incr delays
    }
    incr added
  }
  global_route -end_incremental -allow_congestion
  if {!$added} break
}

# SRAM clock pins hang on the register tree: each SRAM gets its own leaf buffer, a twin of the nearest
# leaf that feeds ungated registers, driven from that leaf's parent net
set leaves {}
foreach pin [register_clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {[dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
  if {[clock_gate_of $net] ne ""} continue
  dict set leaves $net [$driver getInst]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set groups {}
foreach iterm $sram_clock_pins {
  dict lappend groups [$iterm getInst] $iterm
}
set count 0
dict for {sram members} $groups {
  lassign [pin_location [lindex $members 0]] x y
  set best ""
  dict for {net driver} $leaves {
    lassign [location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clock_sram_leaf_$count]
  set net [odb::dbNet_create $block clock_sram_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $members { $iterm connect $net }
  place_at $buffer $x $y
  puts [format "clock_sram_leaf_%d: %s, twin of %s %.1f um away" $count [$sram getName] [$best getName] $best_distance]
  incr count
}

# Leaves sized for slew: the driver of any register clock pin over the target at the slow corner
# takes the next larger buffer of the tree's list
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set slow_drivers {}
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_target} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set slow_drivers [[$driver getInst] getName] 1 }
  }
  set resized 0
  global_route -start_incremental
  foreach name [dict keys $slow_drivers] {
    set inst [$block findInst $name]
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_buffers] - 1} continue
    $inst swapMaster [$db findMaster [lindex $clock_buffers [expr {$index + 1}]]]
    incr resized
  }
  global_route -end_incremental -allow_congestion
  puts [format "leaf sizing round %d: %d drivers over %d ps, %d resized" $round [dict size $slow_drivers] $clock_slew_target $resized]
  if {!$resized} break
}
