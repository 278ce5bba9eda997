# chain_ends: the first synchroniser stage found on chain 0 moved to the end of the top's part of the chain, just ahead of u_lane0.
proc flop_behind {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no flop behind [$net getName]" }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

# Back from the lane to the first second stage, and the first stage ahead of it.
set lane_input [[[ord::get_db_block] findInst u_lane0] findITerm "scan_in\[0\]"]
set second [flop_behind [$lane_input getNet]]
while {![string match "*/stage2\$*" [$second getName]]} {
  set second [flop_behind [[$second findITerm SI] getNet]]
}
set first [flop_behind [[$second findITerm SI] getNet]]
if {![string match "*/stage1\$*" [$first getName]]} { error "[$second getName] follows [$first getName]" }

set chain_end [$lane_input getNet]
set ahead [[$first findITerm SI] getNet]
foreach {iterm net} [list [$second findITerm SI] $ahead [$first findITerm SI] $chain_end $lane_input [[$first findITerm QN] getNet]] {
  $iterm disconnect
  $iterm connect $net
}
