set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 11_cts
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they are kept less full than the upper layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route -congestion_report_file $out/logs/congestion.rpt -allow_congestion -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing; it stays in the flow so
# that the routed database is checked the same way as sign-off checks it.
repair_antennas
check_antennas

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 20
isolation_buffers_behind_clamps
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/logs/congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_connect
save_stage 12_grt
