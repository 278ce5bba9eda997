set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 13_route
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

# ECO ROUND
# Unchanged cells stay LOCKED through legalization, so that only new and resized cells move. Each
# net whose pins change loses its wires and is routed again.
remove_fillers
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route -start_incremental

set touched_nets {}
source flow/$level/eco.tcl

detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A round with no edits routes nothing again.
if {[llength $touched_nets]} {
  set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 40}]
  detailed_route -droute_end_iter $end_iteration -output_drc $out/logs/eco_drc.rpt -verbose 1
}
filler_placement [lmap flavour $flavours { expr {"FILLER*_ASAP7_75t_$flavour"} }]
global_connect
check_placement -verbose
save_stage 14_eco
