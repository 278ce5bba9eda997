# clamp: res_valid of lane 3 taken straight to what its clamp drove.
set block [ord::get_db_block]
set raw [[[$block findInst u_lane3] findITerm res_valid] getNet]
set clamp [$block findInst {u_clamp3/g_bit\[1\].u_clamp/u_clamp}]
foreach iterm [[[$clamp findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $raw
  }
}
