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
repair_design -slew_margin $grt_slew_margin
if {[llength $hardened_blocks]} {
  # Global route reads the top's clock nets at about twice their extracted capacitance
  # (clkbuf_1_1_0_core_clk_root: 24.0 fF against 12.9), more so on the deep branches behind the
  # dispatch gates than on the lane clock trunk. A dispatch register then clocks up to 30 ps later
  # against a lane's clock pin than after extraction, and the hold margin at the lane inputs is lost
  # (u_lane1/in_key[70]: +30.1 ps here, +0.2 ps extracted). The lane pins are repaired here with 30 ps
  # more hold uncertainty than the constraints' 8 ps, for this stage only.
  set_clock_uncertainty -hold 38 [get_pins u_lane*/core_clk]
}
repair_timing -setup -hold -hold_margin 20
isolation_buffers_behind_clamps

# Repair after the first pass left slew misses on the broadcast nets to the lanes (place2745 on
# tbl_wdata[34]: 351 ps), so slew is repaired again after it.
repair_design -slew_margin $grt_slew_margin
isolation_buffers_behind_clamps
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/logs/congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_connect
save_stage 12_grt
