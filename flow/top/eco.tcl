# The top has no edits of its own ahead of the timing repair rounds.

# ROUTER
# On the routed top the incremental router keeps 857 spacing violations between the gated clock
# nets and the rails beside their clock gates, which routing from guides does not leave (0 at the
# route stage), so it runs all its passes on them. In each closing run since the second it also
# stopped with DRT-1231 on a pin of a cell that the round did not touch, and a retry around that
# pin only met it again. Each round therefore takes the wires off every signal net and routes the
# whole die again on the round's guides, as the route stage does.
rename detailed_route router_detailed_route
proc detailed_route {args} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: every signal net is routed again on the round's guides"
  router_detailed_route {*}$args
}
