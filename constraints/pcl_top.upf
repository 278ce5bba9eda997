upf_version 2.0

# SUPPLIES
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports {VDD u_lane0/VDD u_lane1/VDD}
connect_supply_net VDD_SW -ports {VDD_SW u_lane2/VDD u_lane3/VDD}
connect_supply_net VSS -ports {VSS u_lane0/VSS u_lane1/VSS u_lane2/VSS u_lane3/VSS}

# DOMAINS
create_power_domain PD_TOP -elements {.}
create_power_domain PD_LANE_SW -elements {u_lane2 u_lane3}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_LANE_SW -primary_power_net VDD_SW -primary_ground_net VSS

# ISOLATION
# These strategies describe the clamps already in the RTL (u_clamp2, u_clamp3). Isolation cells must
# not be inserted for them. In test_mode the clamps pass the lanes' outputs whatever the enable.
set_isolation iso_lane2 -domain PD_LANE_SW -elements {u_lane2} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {lane_isolate[2]} -isolation_sense high -location parent
set_isolation iso_lane2_idle -domain PD_LANE_SW -elements {u_lane2/lane_idle} -applies_to outputs \
  -clamp_value 1 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {lane_isolate[2]} -isolation_sense high -location parent
set_isolation iso_lane3 -domain PD_LANE_SW -elements {u_lane3} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {lane_isolate[3]} -isolation_sense high -location parent
set_isolation iso_lane3_idle -domain PD_LANE_SW -elements {u_lane3/lane_idle} -applies_to outputs \
  -clamp_value 1 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {lane_isolate[3]} -isolation_sense high -location parent

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst pcl_top_pst -supplies {VDD VDD_SW VSS}
add_pst_state ALL_ON -pst pcl_top_pst -state {ON ON GND}
add_pst_state LANES_SW_OFF -pst pcl_top_pst -state {ON OFF GND}
