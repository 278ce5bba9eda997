# chains: the last flop of chain 2 shifts in from the last flop of chain 5, which cuts chain 2 off from its own scan input.
proc last_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  error "no flop behind $port"
}

set cut [last_flop "scan_out\[2\]"]
set other [last_flop "scan_out\[5\]"]
set shift_in [$cut findITerm SI]
$shift_in disconnect
$shift_in connect [[$other findITerm QN] getNet]
