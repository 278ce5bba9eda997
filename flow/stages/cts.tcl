set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 10_stitch
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

source flow/$level/clock.tcl

report_clock_skew
report_design_area
save_stage 11_cts
