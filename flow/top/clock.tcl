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
report_clock_skew
repair_timing -setup -hold -hold_margin 20 -max_buffer_percent 50
detailed_placement
global_connect
