# CLOCK TREE
# The rule banks and the lanes are taken off the clock net while the tree is built, so that they do
# not share a macro tree clocked apart from the top's flops. The banks go back on the register tree
# afterwards, and each lane gets a branch of its own from the clock pin.
set block [ord::get_db_block]
set db [ord::get_db]
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    set pin [$inst findITerm clk]
  } elseif {$master eq "pcl_lane"} {
    set pin [$inst findITerm core_clk]
  } else {
    continue
  }
  lappend held $pin [$pin getNet]
  $pin disconnect
}

# CLOCK PORT BUFFERS
# The clock ports are timed with the same weak driver as every input, which gave 370 ps of slew on
# the wire to the tree's root. A large buffer at each clock pin takes that wire.
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
foreach port {core_clk pclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set port_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master ${port}_input]
  $buffer setLocation [expr {$port_x - [$buffer_master getWidth] / 2}] [expr {[[$block getCoreArea] yMin] + $row_height_dbu}]
  $buffer setPlacementStatus PLACED
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root
}
detailed_placement

# Sink clustering gave leaf nets across half the strip here, and more skew than without it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -dont_use_dummy_load

# LANE BRANCHES
# A lane's own tree takes about as long as the top's, so its branch starts at the clock pin's buffer.
# One wire across all four lanes gave 750 ps, so the branch is a small tree of its own: a root
# under the middle of the lane row, one buffer under each pair of lanes, and one under each lane's
# clock pin.
set clock_root [$block findNet core_clk_root]
set lane_pins {}
foreach {pin net} $held {
  if {[[[$pin getInst] getMaster] getName] eq "pcl_lane"} { lappend lane_pins [[$pin getInst] getName] $pin }
}
set lane_pins [lsort -index 0 -stride 2 $lane_pins]
if {[llength $lane_pins] != 8} { error "clock: [expr {[llength $lane_pins] / 2}] lanes found" }
set branch_y [expr {[[[$block findInst u_lane0] getBBox] yMin] - 3 * $row_height_dbu}]

proc branch_buffer {name x input} {
  global block buffer_master branch_y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($x) - [$buffer_master getWidth] / 2}] $branch_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set pin_x {}
foreach {name pin} $lane_pins {
  lappend pin_x [lindex [$pin getAvgXY] 1]
}
lassign $pin_x x0 x1 x2 x3
set trunk [branch_buffer lane_clock_root [expr {($x0 + $x3) / 2.0}] $clock_root]
set pairs [list [branch_buffer lane_clock_west [expr {($x0 + $x1) / 2.0}] $trunk] \
  [branch_buffer lane_clock_east [expr {($x2 + $x3) / 2.0}] $trunk]]
set index 0
foreach {name pin} $lane_pins {
  set branch [branch_buffer ${name}_clock [lindex $pin_x $index] [lindex $pairs [expr {$index / 2}]]]
  $pin connect $branch
  incr index
}

# CLOCK NET EDITS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

# A buffer at (x, y) that takes the loads off net.
proc add_clock_buffer {name master x y net loads} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $buffer
}

# ROOT REPEATERS
# The tree builder puts its root at the middle of the sinks, 200 um and more from the clock pins,
# on one wire from the port buffer. That wire took over 200 ps, so each far load of a clock root
# gets a repeater every 60 um on the way.
set root_spacing 60.0
foreach port {core_clk pclk} {
  set root [$block findNet ${port}_root]
  lassign [[[$block findInst ${port}_input] findITerm Y] getAvgXY] - port_x port_y
  set index 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double([$block getDbUnitsPerMicron])}]
    set count [expr {int($distance / $root_spacing)}]
    set loads [list $iterm]
    for {set step $count} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set repeater [add_clock_buffer ${port}_repeater[incr index] $buffer_master \
        [expr {$port_x + ($x - $port_x) * $fraction}] [expr {$port_y + ($y - $port_y) * $fraction}] $root $loads]
      set loads [list [$repeater findITerm A]]
    }
  }
}

# Each rule bank takes the clock from the nearest buffer of the ungated tree.
set bank_clocks {}
foreach {pin net} $held {
  if {[[[$pin getInst] getMaster] getName] eq $bank_master} { lappend bank_clocks $pin }
}
source flow/clock_leaves.tcl
hang_on_nearest_leaf $bank_clocks core_clk
detailed_placement

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
estimate_parasitics -placement

# CLOCK BALANCING
# The tree builder matches the ungated flops to the clock gates' inputs rather than to the gated
# flops, and leaves sinks at the edges of the strip on far leaves. Both are mended here from the
# slow corner's propagated arrivals, with BUFx12 steps of about 25 ps.
set dbu [$block getDbUnitsPerMicron]
set buffer_step 25.0
set balance_count 0

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pin_arrival {inst terminal} {
  return [arrival [get_pins "[$inst getName]/$terminal"]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_name {pin} {
  return [get_name [lindex [get_property $pin clocks] 0]]
}

# Register clock pins by net, the lanes left out, as {iterm pin} pairs.
proc sinks_by_net {} {
  global hardened_blocks
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} continue
    dict lappend found [[$iterm getNet] getName] [list $iterm $pin]
  }
  return $found
}

proc add_clock_chain {master x y net loads count} {
  global balance_count
  for {set i 0} {$i < $count} {incr i} {
    set buffer [add_clock_buffer clock_balance_[incr balance_count] $master $x $y $net $loads]
    set loads [list [$buffer findITerm A]]
  }
}

# FAR SINKS
# A sink more than 30 um from its leaf (the core reset synchroniser at the south pins, the ingress
# gates at the west edge) gets a branch of its own, with a repeater every 60 um. An ungated sink
# takes it from the ungated buffer whose arrival, plus about 40 ps a repeater, comes nearest to
# that of its old leaf. A gated sink climbs its own gate's subtree one level a repeater, so that it
# never leaves its gate.
set far_limit [expr {30 * $dbu}]
set repeater_spacing [expr {60 * $dbu}]
set repeater_step 40.0

set far {}
set clock_pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] {
  lappend clock_pins [get_pins -of_objects $gate -filter "name == CLK"]
}
foreach pin $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [net_driver [$iterm getNet]]
  if {![is_clock_buffer $leaf]} continue
  lassign [$iterm getAvgXY] - x y
  lassign [[$leaf findITerm Y] getAvgXY] - leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} { dict lappend far [[$iterm getNet] getName] $iterm }
}

set taps {}
set ungated {}
foreach port {core_clk pclk} {
  foreach inst [ungated_leaves $port] {
    lappend taps $port $inst [pin_arrival $inst Y]
    lappend ungated $inst
  }
}

set far_count 0
dict for {net_name iterms} $far {
  set leaf [net_driver [$block findNet $net_name]]
  set wanted [expr {[pin_arrival $leaf A] + $buffer_step}]
  set clock [clock_name [get_pins "[$leaf getName]/A"]]

  # sinks within 30 um of each other share a branch
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($group_x - $x) + abs($group_y - $y) < $far_limit} {
        lappend members $iterm
        set n [llength $members]
        lset groups $i [list [expr {($group_x * ($n - 1) + $x) / $n}] [expr {($group_y * ($n - 1) + $y) / $n}] $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }

  foreach group $groups {
    lassign $group group_x group_y members
    set source ""
    if {[lsearch -exact $ungated $leaf] >= 0} {
      foreach {tap_clock tap time} $taps {
        if {$tap_clock ne $clock || $tap eq $leaf} continue
        lassign [[$tap findITerm Y] getAvgXY] - tap_x tap_y
        set distance [expr {abs($tap_x - $group_x) + abs($tap_y - $group_y)}]
        set repeaters [expr {max(1, int(ceil(double($distance) / $repeater_spacing)))}]
        set score [expr {abs($time + $repeaters * $repeater_step - $wanted) + 0.1 * $distance / $dbu}]
        if {$source eq "" || $score < $best_score} {
          set source $tap
          set best_score $score
          set source_repeaters $repeaters
        }
      }
    } else {
      set source [net_driver [[$leaf findITerm A] getNet]]
      set source_repeaters 1
      while {[is_clock_buffer $source]} {
        lassign [[$source findITerm Y] getAvgXY] - source_x source_y
        if {abs($source_x - $group_x) + abs($source_y - $group_y) <= $source_repeaters * $repeater_spacing} break
        set upper [net_driver [[$source findITerm A] getNet]]
        if {![is_clock_buffer $upper]} break
        set source $upper
        incr source_repeaters
      }
    }
    if {$source eq "" || $source eq "NULL"} continue
    set source_pin [$source findITerm Y]
    if {$source_pin eq "NULL"} { set source_pin [$source findITerm GCLK] }
    lassign [$source_pin getAvgXY] - source_x source_y
    set loads $members
    for {set step $source_repeaters} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / $source_repeaters}]
      set x [expr {$source_x + ($group_x - $source_x) * $fraction}]
      set y [expr {$source_y + ($group_y - $source_y) * $fraction}]
      set buffer [add_clock_buffer clock_far_[incr far_count] [$leaf getMaster] $x $y [$source_pin getNet] $loads]
      set loads [list [$buffer findITerm A]]
    }
    puts "clock: [llength $members] sinks of [$leaf getName] on $source_repeaters repeaters from [$source getName]"
  }
}
estimate_parasitics -placement

# BRANCH BALANCE
# Each branch below a clock root gets buffers at its input until its flops are within a step of
# the latest branch. This lifts the ungated flops of core_clk by about 100 ps.
proc subtree_sinks {inst sinks} {
  set out [$inst findITerm Y]
  if {$out eq "NULL"} { set out [$inst findITerm GCLK] }
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
  set net [$out getNet]
  set found {}
  if {[dict exists $sinks [$net getName]]} {
    foreach sink [dict get $sinks [$net getName]] { lappend found [lindex $sink 1] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_buffer $load] || [[$load getMaster] getName] eq $::clock_gate_cell} {
      lappend found {*}[subtree_sinks $load $sinks]
    }
  }
  return $found
}

foreach root_name {core_clk_root pclk_root} {
  for {set round 0} {$round < 12} {incr round} {
    set root [$block findNet $root_name]
    set sinks [sinks_by_net]
    set branches {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_clock_buffer $inst]} continue
      set pins [subtree_sinks $inst $sinks]
      if {[llength $pins]} { lappend branches $inst [mean [lmap pin $pins { arrival $pin }]] }
    }
    set latest [tcl::mathfunc::max {*}[dict values $branches]]
    set moved 0
    foreach {inst time} $branches {
      if {$time > $latest - 0.7 * $buffer_step} continue
      lassign [$inst getLocation] x y
      add_clock_chain [$inst getMaster] $x $y $root [list [$inst findITerm A]] 1
      set moved 1
    }
    if {!$moved} break
    estimate_parasitics -placement
  }
}

# GATE BALANCE
# A clock gate whose flops are early as a whole gets its buffers in front of its clock pin, not
# below it. This keeps the gate's clock pin as late as its flops allow, for its enable path.
foreach clock {core_clk pclk} {
  set sinks [sinks_by_net]
  set times {}
  dict for {net_name members} $sinks {
    if {[clock_name [lindex $members 0 1]] ne $clock} continue
    foreach member $members { lappend times [arrival [lindex $member 1]] }
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int(0.8 * [llength $times])}]]
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
    set pin [$gate findITerm CLK]
    if {[clock_name [get_pins "[$gate getName]/CLK"]] ne $clock} continue
    set pins [subtree_sinks $gate $sinks]
    if {![llength $pins]} continue
    set count [expr {round(($target - [mean [lmap sink $pins { arrival $sink }]]) / $buffer_step)}]
    if {$count < 1} continue
    lassign [$gate getLocation] x y
    add_clock_chain [$db findMaster BUFx12_ASAP7_75t_L] $x $y [$pin getNet] [list $pin] $count
  }
  estimate_parasitics -placement
}

# LEAF BALANCE
# A leaf still early against the 80th percentile of its clock's flops gets buffers in front of
# its sinks.
foreach clock {core_clk pclk} {
  for {set round 0} {$round < 2} {incr round} {
    set times {}
    set leaves {}
    dict for {net_name members} [sinks_by_net] {
      if {[clock_name [lindex $members 0 1]] ne $clock} continue
      set values [lmap member $members { arrival [lindex $member 1] }]
      lappend times {*}$values
      lappend leaves $net_name [mean $values]
    }
    set times [lsort -real $times]
    set target [lindex $times [expr {int(0.8 * [llength $times])}]]
    set moved 0
    foreach {net_name time} $leaves {
      if {$time > $target - 0.7 * $buffer_step} continue
      set net [$block findNet $net_name]
      set driver [net_driver $net]
      if {![is_clock_buffer $driver]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      lassign [$driver getLocation] x y
      add_clock_chain [$driver getMaster] $x $y $net $loads [expr {max(1, round(($target - $time) / $buffer_step))}]
      set moved 1
    }
    if {!$moved} break
    estimate_parasitics -placement
  }
}

# LANE BALANCE
# A lane's flops follow its clock pin by the lane's own tree, which its slow view gives as the
# longest clock tree path. Each lane branch gets buffers until pin and tree together meet the
# mean arrival of the top's core_clk flops.
set view [open [lindex [block_libs slow] 0]]
set view_text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> lane_tree]} {
  error "clock: no max_clock_tree_path in the lane's slow view"
}
set top_times {}
dict for {net_name members} [sinks_by_net] {
  foreach member $members {
    if {[clock_name [lindex $member 1]] eq "core_clk"} { lappend top_times [arrival [lindex $member 1]] }
  }
}
set top_mean [mean $top_times]
foreach {name pin} $lane_pins {
  set time [expr {[pin_arrival [$pin getInst] core_clk] + $lane_tree}]
  set count [expr {round(($top_mean - $time) / $buffer_step)}]
  set branch [net_driver [$pin getNet]]
  lassign [$branch getLocation] x y
  add_clock_chain [$branch getMaster] $x $y [[$branch findITerm A] getNet] [list [$branch findITerm A]] $count
  puts [format "clock: %s at %.1f ps with its own tree, top flops at %.1f ps, %d buffers" $name $time $top_mean $count]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew
repair_timing -setup -hold -hold_margin 20 -max_buffer_percent 50
isolation_buffers_behind_clamps
detailed_placement
global_connect
