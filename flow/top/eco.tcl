# The top has no edits of its own ahead of the timing repair rounds.

# ROUTER RETRY
# In an ECO round the router can stop with DRT-1231 on a pin of an untouched cell beside a resized
# one, whose access its old wires now block (the first clean run, upsizing 29 drivers for slew).
# The nets of that cell then lose their wires and are routed again, up to four times. The pin is
# read from the stage's log, because the error carries only its id; without it, every signal net
# is routed again on its global route guides.
rename detailed_route router_detailed_route
proc detailed_route {args} {
  set log $::out/logs/eco.log
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {router_detailed_route {*}$args} message]} {
      return
    }
    if {$attempt == 5 || ![string match *DRT-1231* $message]} { error $message }
    set pin ""
    if {[file readable $log]} {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $handle
    }
    set block [ord::get_db_block]
    set inst "NULL"
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      puts "eco: a pin has no access point, attempt $attempt: every signal net is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      continue
    }
    puts "eco: $pin has no access point, attempt $attempt: the nets of [$inst getName] are routed again"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
  }
}
