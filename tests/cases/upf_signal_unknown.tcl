# names: the isolation signal of lane 2 spelt as a net that the netlist does not have.
if {![regsub -all {lane_isolate\[2\]} $upf_text {lane_isolated[2]} upf_text]} {
  error "no isolation signal of lane 2 in the UPF"
}
