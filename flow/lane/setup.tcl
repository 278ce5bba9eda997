set design pcl_lane
set design_json designs/pcl_lane.json
set sdc constraints/pcl_lane.sdc
set macros {fakeram_256x64}
set hardened_blocks {}
set abc_period 1000

# FLOORPLAN
set utilization 0.52
set plan_width 80.0
set plan_height 222.0
set sram_master fakeram_256x64

# ROUTING
set signal_layer_max M6
set clock_layer_max M6
set pin_table flow/pins/pcl_lane.pins
set grt_slew_margin 0                ;# percent under the slew limit at global route

# PLACEMENT
set place_density 0.62

# No hardened blocks below the lane
set block_lefs {}
proc block_libs {corner} { return {} }

# OUTLINE GRID
# Core height steps by 2.16 um (eight rows, 45 M4 tracks), so that SRAMs flush with the north edge
# keep their M4 pins on track. Width steps by 0.432 um (eight sites, nine M5 tracks).
set core_margin 2.16
set height_step 2.16
set width_step 0.432

# SRAM COLUMNS
# North to south in each column; the list SRAMs sit in the middle, facing the first-level merge.
set west_column {{0 node} {0 list} {1 list} {1 node}}
set east_column {{2 node} {2 list} {3 list} {3 node}}
set sram_pin_channel 2.16
# Abutted SRAMs left the router a spacing error at the pin next to each shared edge. The gap is a
# whole number of M4 tracks, so that every SRAM keeps its pins on track.
set sram_gap 0.96

# POWER GRID
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# PINS
set pin_edges {south}
set pin_spans {south {4.32 -4.32}}
# A pin keeps the M5 spacing (0.024 um) plus its half width from each strap pair.
set strap_clearance 0.036
set pin_strap_zones [dict create M5 [list \
  [expr {[dict get $m5_strap offset] - $strap_clearance}] \
  [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing] + 2 * $strap_clearance}] \
  [dict get $m5_strap pitch]]]

# TAPS
# Rows closer than this to an SRAM are cut, so that no cell sits in the pin access.
set macro_row_halo {1.08 0.54}
set supply_nets {VDD VSS}
set asynchronous_inputs {}
