set timing_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$timing_mode ni {func func_iso shift mbist}} {
  error "pcl_top.sdc: unknown mode $timing_mode"
}

# CORE CLOCK
set core_period [expr {$timing_mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# CASE ANALYSIS
if {$timing_mode eq "shift"} {
  # Scan shift: every flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: test mode is held for the whole test, which also opens the clamps.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and MBIST modes: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional and MBIST modes: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
}

# Control registers are found by name. A flop with only QN is held at the inverse of the register's value.
proc control_register_pins {pattern} {
  set pins {}
  foreach cell [all_registers -cells] {
    if {![regexp $pattern [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "pcl_top.sdc: no register matches $pattern"
  }
  return $pins
}

if {$timing_mode eq "func_iso"} {
  foreach pin [control_register_pins {^u_control/lane_isolate_q\[[23]\]}] {
    # Lanes 2-3 isolated: their isolation enables hold the clamps closed, so nothing from the
    # unpowered lanes is timed.
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}
if {$timing_mode eq "mbist"} {
  foreach pin [control_register_pins {^u_control/(lane_bist_mode_q\[[0-3]\]|top_bist_mode_q)}] {
    # MBIST: the MBIST selects of every lane and of the rule banks are held at 1, so that the SRAM
    # input muxes are timed on the MBIST side.
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# HEADER LINK
# The flow tracker sits next to the block: 45% of the period outside, 450 ps at 1 GHz.
set header_outside [expr {0.45 * $core_period}]
set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -max $header_outside $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max $header_outside [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# MATCH LINK
# The consumer is across the die: 55% of the period outside, 550 ps at 1 GHz.
set match_outside [expr {0.55 * $core_period}]
set match_outputs [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core_outside -max $match_outside $match_outputs
set_output_delay {*}$core_outside -min 0 $match_outputs
set_input_delay {*}$core_outside -max $match_outside [get_ports match_ready]
set_input_delay {*}$core_outside -min 0 [get_ports match_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TEST
# Scan inputs feed chain k of lane 0, and each chain ends on a core_clk flop of the top, so both
# count from core_clk. In shift half the period is outside; in the other modes they carry nothing
# that the tester samples and keep the ports' usual 40%.
# scan_en and test_mode are held by case analysis.
set scan_share [expr {$timing_mode eq "shift" ? 0.5 : 0.4}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# core_rst_n and presetn reach only their reset synchronisers. Each is bounded by its clock's period
# and has no hold check, because it is asynchronous to that clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# core_rst_n is asynchronous to core_clk: its synchroniser takes any arrival, so hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# presetn is asynchronous to pclk: its synchroniser takes any arrival, so hold is not checked.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# Every path between core_clk and pclk is a two-flop synchroniser or held data qualified by one.
# Each is bounded by the core period, so that held data settles before its qualifier arrives. In
# shift both clocks come from the tester at the same period and the chains cross between them
# through lock-up latches, so there the two are timed as related clocks, hold included.
if {$timing_mode ne "shift"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
  # The clocks are asynchronous, so hold between them has no meaning; the bound above stays.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
  # The clocks are asynchronous, so hold between them has no meaning; the bound above stays.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
} else {
  # Scan shift: scan_en selects SI at every flop, so a crossing's D pin captures nothing, while the
  # kit's scan flops keep an unconditional hold check on D. Only those D pins lose the hold check
  # between the clocks; SI pins and the lock-up latches keep it.
  set_false_path -hold -from [get_clocks pclk] \
    -to [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "lib_pin_name == D"]
  # Scan shift: as above, for crossings into pclk flops.
  set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins -of_objects [all_registers -edge_triggered -clock pclk] -filter "lib_pin_name == D"]
}
