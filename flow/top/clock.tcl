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
# A lane's own tree takes about as long as the top's, so its branch starts at the clock pin: one
# buffer beside the clock pin's buffer drives a buffer under each lane's clock pin.
set clock_port [$block findBTerm core_clk]
set port_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set lane_root [odb::dbInst_create $block $buffer_master lane_clock_root]
$lane_root setLocation [expr {$port_x - [$buffer_master getWidth] / 2}] [expr {[[$block getCoreArea] yMin] + 2 * $row_height_dbu}]
$lane_root setPlacementStatus PLACED
[$lane_root findITerm A] connect [$block findNet core_clk_root]
set lane_trunk [odb::dbNet_create $block lane_clock_trunk]
$lane_trunk setSigType CLOCK
[$lane_root findITerm Y] connect $lane_trunk

foreach {pin net} $held {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] ne "pcl_lane"} continue
  set name [$inst getName]
  lassign [$pin getAvgXY] - pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {[[$inst getBBox] yMin] - 3 * $row_height_dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $lane_trunk
  set branch [odb::dbNet_create $block ${name}_core_clk]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
}

# Each rule bank takes the clock from the leaf buffer nearest its pin.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]] && [string match "BUF*" [[$inst getMaster] getName]]} { lappend leaves $inst }
}
foreach {pin net} $held {
  if {[[[$pin getInst] getMaster] getName] ne $bank_master} continue
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  $pin connect [[$best findITerm Y] getNet]
}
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
