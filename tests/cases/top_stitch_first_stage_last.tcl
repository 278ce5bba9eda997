# chain_ends: the last synchroniser first stage on chain 0 moved to the end of the chain, just ahead of scan_out[0].
proc element_behind {net} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no flop behind [$net getName]" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    set net [[$driver findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
  }
}

# Back from the port buffer to the last second stage, and the first stage ahead of it.
set port_input ""
foreach iterm [[[[ord::get_db_block] findBTerm "scan_out\[0\]"] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set port_input [[$iterm getInst] findITerm A] }
}
if {$port_input eq ""} { error "no buffer drives scan_out\[0\]" }
set second [element_behind [$port_input getNet]]
while {![string match "*/stage2\$*" [$second getName]]} {
  set second [element_behind [[$second findITerm SI] getNet]]
}
set first [element_behind [[$second findITerm SI] getNet]]
if {![string match "*/stage1\$*" [$first getName]]} { error "[$second getName] follows [$first getName]" }

set chain_end [$port_input getNet]
set ahead [[$first findITerm SI] getNet]
foreach {iterm net} [list [$second findITerm SI] $ahead [$first findITerm SI] $chain_end $port_input [[$first findITerm QN] getNet]] {
  $iterm disconnect
  $iterm connect $net
}
