# states: the row with VDD_SW off also switches VDD off, which feeds the clamps.
if {![regsub {(add_pst_state LANES_SW_OFF -pst \S+ -state \{)ON OFF} $upf_text {\1OFF OFF} upf_text]} {
  error "no add_pst_state LANES_SW_OFF {ON OFF ...} in the UPF"
}
if {![regsub {(add_port_state VDD -state \{ON 0.7\})} $upf_text {\1 -state {OFF off}} upf_text]} {
  error "no add_port_state VDD {ON 0.7} in the UPF"
}
