# chains: scan inputs 2 and 3 of u_lane1 swapped, so chain 2 takes in chain 3 of u_lane0.
set lane [[ord::get_db_block] findInst u_lane1]
set input2 [$lane findITerm "scan_in\[2\]"]
set input3 [$lane findITerm "scan_in\[3\]"]
set net2 [$input2 getNet]
set net3 [$input3 getNet]
$input2 disconnect
$input3 disconnect
$input2 connect $net3
$input3 connect $net2
