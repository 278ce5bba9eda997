set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 7_pdn

set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# PORT BUFFERS
buffer_ports -buffer_cell $buffer_cell

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# Level placement rules on top of the global placement
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# DESIGN REPAIR
free_scan_enable
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Sizing and buffering only, from RVT and LVT; SLVT is kept for repair after the tree.
repair_timing -setup -skip_last_gasp
isolation_buffers_behind_clamps
global_connect

report_design_area
save_stage 8_gplace
