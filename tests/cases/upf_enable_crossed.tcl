# enable: the clamp on res_valid of lane 2 enabled from the isolation register of lane 3.
set block [ord::get_db_block]
set enable [[$block findInst {u_clamp2/g_bit\[1\].u_clamp/u_clamp}] findITerm B]
$enable disconnect
$enable connect [$block findNet {lane_isolate\[3\]}]
