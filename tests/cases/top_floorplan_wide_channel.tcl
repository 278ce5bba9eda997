# channel_width: lane 3 moved 2.16 um east, which widens its channel to 10.8 um.
set lane [[ord::get_db_block] findInst u_lane3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
