# RULE BANK CLOCK BUFFERS
# In the lane, two SRAMs on one leaf buffer 70 um away gave 89 ps of clock slew at TT. Each bank
# clock pin gets a buffer of its own beside the pin, fed from the net ahead of its leaf, so that
# it keeps about the leaf's arrival.
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set pin [$inst findITerm clk]
  set leaf_net [$pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  if {$leaf eq "" || ![string match "clkbuf_*" [$leaf getName]]} {
    error "eco: [$inst getName] clock is not on a leaf of the tree"
  }
  set parent_net [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master "[$inst getName]_clock"]
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  # Beside the pin, past the rows that the macro's halo cuts.
  set gap [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [$master getWidth] - $gap : [$box xMax] + $gap}]
  $buffer setLocation $x [expr {$pin_y - $pin_y % $row_height_dbu}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "[$inst getName]_clk"]
  $branch setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  lappend touched_nets $leaf_net $parent_net $branch
  puts "eco: [$inst getName] clock from [$parent_net getName] through [$buffer getName]"
}
