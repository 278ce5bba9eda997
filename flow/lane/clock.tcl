# CLOCK TREE
# The SRAM clock pins are taken off the net while the tree is built, so that the tree builder does not
# put them on a macro tree of their own (clocked well before the flops), and hung on the register tree
# after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load

# Each SRAM takes the clock from the nearest buffer of the ungated tree.
source flow/clock_leaves.tcl
hang_on_nearest_leaf [dict keys $sram_clocks] core_clk

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 20
detailed_placement
global_connect
