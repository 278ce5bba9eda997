set level $::env(LEVEL)
set out $::env(OUT)
set view $::env(VIEW)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
file mkdir $out/views

read_db $out/final.odb

# ABSTRACT
# The abstract blocks every routing layer of the lane except the reserved M6 tracks and the supply
# pins. M1-M5 are blocked whole, M5 from just above the south pins, and M6 between the bands.
if {$view eq "lef"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set m6 [$tech findLayer M6]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend open [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach net $supply_nets {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m6} { lappend open [list [$box yMin] [$box yMax]] }
      }
    }
  }
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set pin_clearance [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] $pin_clearance [$die xMax] [$die yMax]
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $open] {
    lassign $span low high
    if {$low > $bottom} {
      odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $low
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < [$die yMax]} {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_factor 0 $out/views/$design.lef

  # PIN CONTINUATIONS
  # The lane's own M5 wire and via landing on each pin are written as obstructions touching the pin,
  # and the top's router then flags the pin's end of line against them (2,312 EOL keep-out errors).
  # They are the pin's own net and sit under no other wire of the top, so they are left out.
  set handle [open $out/views/$design.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin_boxes {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set section pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$section eq "pin" && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend pin_boxes [list $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $pin_boxes]} { error "abstract: no M5 pin in $out/views/$design.lef" }
  set kept {}
  set dropped 0
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$section eq "obs" && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set touches 0
      foreach box $pin_boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} { set touches 1 }
      }
      if {$touches} {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  set handle [open $out/views/$design.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "abstract: [llength $pin_boxes] M5 pin shapes, $dropped obstructions on them left out"
  exit
}

# TIMING VIEW
# One corner a session, from the SDC without driving cells, with the routed lane's parasitics and
# its clock tree.
set corner [lindex [dict keys [dict filter $corner_tags value $view]] 0]
read_views $corner
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $sdc
read_spef $out/final.spef
write_timing_model -library_name ${design}_$view $out/views/${design}_$view.lib
