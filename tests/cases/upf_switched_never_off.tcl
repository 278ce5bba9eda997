# states: the power state table loses its row with VDD_SW off, so no state has PD_LANE_SW off.
if {![regsub {\nadd_pst_state LANES_SW_OFF [^\n]*} $upf_text {} upf_text]} {
  error "no add_pst_state LANES_SW_OFF in the UPF"
}
