# lockups: the lock-up latch of chain 3 bypassed, its data net taken straight on to what its output fed.
set latch [[ord::get_db_block] findInst scan_lockup_3]
set data [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm getInst] eq $latch} continue
  $iterm disconnect
  $iterm connect $data
}
