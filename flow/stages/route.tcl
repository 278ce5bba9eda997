set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 12_grt
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# The global route is not kept in the database, so it is made again from the same settings.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route -congestion_report_file $out/logs/congestion_route.rpt

# DETAILED ROUTE
# A level may stop the router early and leave the rest to its ECO round.
set end_iteration [expr {[info exists route_end_iteration] ? $route_end_iteration : 40}]
detailed_route -droute_end_iter $end_iteration \
  -output_drc $out/logs/route_drc.rpt -output_maze $out/logs/route_maze.log -verbose 1
check_antennas

# FILL
# The kit has no metal fill rules, so fill is the filler cells of both flavours.
filler_placement [lmap flavour $flavours { expr {"FILLER*_ASAP7_75t_$flavour"} }]
global_connect
check_placement -verbose
save_stage 13_route
