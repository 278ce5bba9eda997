# clamp: the clamp on res_valid of lane 2 powered from VDD_SW, the switched side.
set block [ord::get_db_block]
set pin [[$block findInst {u_clamp2/g_bit\[1\].u_clamp/u_clamp}] findITerm VDD]
$pin disconnect
$pin connect [$block findNet VDD_SW]
