# UNGATED LEAVES
# The buffers of the tree that a clock port reaches through buffers alone. A macro hung on a leaf
# behind a clock gate would be clocked only while that gate is open.
proc ungated_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*" [$inst getName]] || ![string match "BUF*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set source [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$source eq $port} { lappend leaves $inst }
  }
  if {![llength $leaves]} { error "clock: no ungated buffer of $port" }
  return $leaves
}

# Each macro clock pin takes the clock from the nearest ungated buffer of the tree.
proc hang_on_nearest_leaf {pins port} {
  set leaves [ungated_leaves $port]
  foreach pin $pins {
    lassign [$pin getAvgXY] - pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    $pin connect [[$best findITerm Y] getNet]
    puts "clock: [[$pin getInst] getName] on [$best getName]"
  }
}
