# domain: the VDD pin of u_lane2 moved from VDD_SW to VDD in the database.
set block [ord::get_db_block]
set pin [[$block findInst u_lane2] findITerm VDD]
$pin disconnect
$pin connect [$block findNet VDD]
