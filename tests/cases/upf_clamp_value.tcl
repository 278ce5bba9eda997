# clamp: the strategy for lane_idle of lane 3 asks for 0, where its clamp gives 1.
if {![regsub {(iso_lane3_idle .*?-clamp_value )1} $upf_text {\10} upf_text]} {
  error "no clamp value of iso_lane3_idle in the UPF"
}
