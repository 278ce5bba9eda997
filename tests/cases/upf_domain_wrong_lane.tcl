# domain: the switched domain names lane 1 where lane 2 belongs.
if {![regsub {(create_power_domain PD_LANE_SW -elements \{)u_lane2 } $upf_text {\1u_lane1 } upf_text]} {
  error "no switched domain of lane 2 in the UPF"
}
