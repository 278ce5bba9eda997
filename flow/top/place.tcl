# ISOLATION CLAMPS
# Each clamp of lanes 2 and 3 is put in the rows just under its lane, below the lane pin that it
# clamps; detailed placement then legalizes it there.
set block [ord::get_db_block]
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
foreach index {2 3} {
  set lane [$block findInst u_lane$index]
  set lane_bottom [[$lane getBBox] yMin]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "u_clamp$index/*" [$inst getName]]} continue
    set x ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $lane} { set x [lindex [$other getAvgXY] 1] }
      }
    }
    if {$x eq ""} {
      set x [expr {([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$lane_bottom - 2 * $row_height_dbu}]
    incr moved
  }
  if {!$moved} { error "place: no clamps of lane $index" }
  puts "place: $moved clamps of lane $index under its pins"
}

# insert_buffer puts the buffer in the loads' module and numbers its name, so it is found by the
# handle that the command returns.
proc inserted {instance} {
  [ord::get_db_block] findInst [get_full_name $instance]
}

# TEST MODE BUFFER
# buffer_ports skips test_mode, which the flow's SDC holds at 0, and the port alone then drove the
# clamps of both far lanes with 1.42 ns of slew. It gets a buffer beside its pin. Its paths are not
# timed in the flow, as for scan_en.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set dbu [$block getDbUnitsPerMicron]
set test_box [[$block findBTerm test_mode] getBBox]
set test_x [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}]
set test_y [expr {([[$block getCoreArea] yMin] + $row_height_dbu) / double($dbu)}]
set test_buffer [inserted [insert_buffer -buffer_cell $buffer_cell -net test_mode -location [list $test_x $test_y] \
  -buffer_name test_mode_input]]

# CLAMP CONTROL
# test_mode and the isolation enables of lanes 2 and 3 are constant in every mode, so nothing in
# the flow times or buffers them, and placement's repair left one BUFx2 driving the clamps of both
# far lanes across the strip (2.3 ns of slew). Each lane's test_mode pin and clamp control get a
# buffer beside them and a repeater every 100 um back to the driver, all marked dont_touch so that
# later repair keeps them.
set control_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set repeater_step 100.0

# A buffer at (x, y) um that takes the loads off net.
proc control_buffer {name x y net loads} {
  global block dbu control_master
  set buffer [odb::dbInst_create $block $control_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::control_buffers $buffer
  set out [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $buffer
}

proc clamp_branch {net loads name} {
  global dbu repeater_step
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set stage [control_buffer $name $load_x $load_y $net $loads]

  set driver_x $load_x
  set driver_y $load_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - driver_x driver_y
      set driver_x [expr {$driver_x / double($dbu)}]
      set driver_y [expr {$driver_y / double($dbu)}]
    }
  }
  # The first repeater stands beside the driver, so that the driver sees only short wires.
  set count [expr {int(ceil((abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $repeater_step))}]
  for {set step $count} {$step > 0} {incr step -1} {
    set fraction [expr {double($step - 1) / $count}]
    set stage [control_buffer ${name}_repeater$step [expr {$driver_x + ($load_x - $driver_x) * $fraction}] \
      [expr {$driver_y + ($load_y - $driver_y) * $fraction}] $net [list [$stage findITerm A]]]
  }
  puts "place: $name drives [llength $loads] loads at ([format %.1f $load_x], [format %.1f $load_y]) after $count repeaters"
}

set test_net [[$test_buffer findITerm Y] getNet]
set control_buffers {}
foreach index {0 1 2 3} {
  set loads {}
  foreach iterm [$test_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ($name eq "u_lane$index" || [string match "u_clamp$index/*" $name])} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "place: test_mode reaches nothing of lane $index" }
  clamp_branch $test_net $loads test_mode_lane$index
}
foreach index {2 3} {
  set isolate_net [$block findNet [format {lane_isolate\[%d\]} $index]]
  if {$isolate_net eq "NULL"} { error "place: no isolation enable of lane $index" }
  set loads {}
  foreach iterm [$isolate_net getITerms] {
    if {[$iterm isInputSignal] && [string match "u_clamp$index/*" [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "place: the isolation enable of lane $index reaches no clamp" }
  clamp_branch $isolate_net $loads isolate_lane$index
}
# global_connect skips dont_touch cells, so the buffers' supply pins are connected first.
global_connect
foreach buffer $control_buffers {
  $buffer setDoNotTouch 1
}
