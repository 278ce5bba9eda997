# The top has no edits of its own ahead of the timing repair rounds.

# ROUTER RETRY
# In an ECO round the router can stop with DRT-1231 on a pin of a cell that the round did not touch
# (the second clean run, after upsizing 29 drivers for slew). The nets of that cell and of every cell within a reach of it then lose their wires and
# are routed again. The reach grows by 1.5 um an attempt, since taking off the failing cell's own
# nets alone met the same pin again. The pins are read from the stage's log, because the error
# carries only its id, and every pin that the log names is taken, since one attempt can stop on
# several. Without one, and at the fourth attempt, every signal net is routed again on its global
# route guides.
rename detailed_route router_detailed_route
proc detailed_route {args} {
  set log $::out/logs/eco.log
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {router_detailed_route {*}$args} message]} {
      return
    }
    if {$attempt == 5 || ![string match *DRT-1231* $message]} { error $message }
    set pins {}
    if {[file readable $log]} {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { lappend pins $pin }
      }
      close $handle
    }
    set insts {}
    foreach pin [lsort -unique $pins] {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} { lappend insts $inst }
    }
    if {![llength $insts] || $attempt >= 4} {
      puts "eco: a pin has no access point, attempt $attempt: every signal net is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      continue
    }
    set reach [expr {round(1.5 * $attempt * $micron)}]
    set nets {}
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
      }
    }
    set nets [lsort -unique $nets]
    puts "eco: [llength $insts] pins have no access point, attempt $attempt: [llength $nets] nets within [expr {1.5 * $attempt}] um of [join [lmap inst $insts { $inst getName }] {, }] are routed again"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
  }
}
