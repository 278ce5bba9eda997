set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 13_route
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]
set_dont_use $dont_use

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
remove_fillers

# ECO ROUNDS
# Unchanged cells stay LOCKED through legalization, so that only new and resized cells move. Each
# net whose pins change loses its wires and is routed again.
proc start_round {} {
  set ::unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::unchanged $inst
    }
  }
  global_route -start_incremental
  set ::touched_nets {}
}

proc finish_round {name} {
  detailed_placement
  foreach inst $::unchanged {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $::touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $::touched_nets]} {
    detailed_route -droute_end_iter 40 -output_drc $::out/logs/eco_${name}_drc.rpt -verbose 1
  }
}

# LEVEL EDITS
start_round
source flow/$level/eco.tcl
finish_round edits

# TIMING REPAIR ON EXTRACTED PARASITICS
# Repair at global route left hold misses of up to 27 ps and setup misses of 11 ps at sign-off,
# because its estimates of long clock leaves and of routed data nets were off by as much. Each
# round extracts the routed database and repairs from those parasitics at both corners, the SDC
# read after them as sign-off reads it. Extraction drops the router's patches from the wires it
# reads, so it runs in a session of its own on a copy written here. Another round, up to three,
# runs only if the last one's routing left a miss, since rerouting changes the coupling of
# neighbouring nets (a header input lost 50 ps of hold that way, and 10 ps after the first round).
proc extract_copy {name} {
  set copy $::out/logs/eco_$name.odb
  write_db $copy
  set script $::out/logs/eco_${name}_extract.tcl
  set handle [open $script w]
  puts $handle "read_db $copy"
  puts $handle "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $handle "write_spef $::out/logs/eco_$name.spef"
  close $handle
  exec openroad -exit -no_init -threads $::threads $script > $::out/logs/eco_${name}_extract.log 2>@1
  file delete $copy
  return $::out/logs/eco_$name.spef
}

# Nets that repair adds or changes are estimated from placement; every other net keeps its
# extracted parasitics.
proc read_extracted {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::sdc
  free_scan_enable
}

proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}

# A resized cell may move in legalization and its pins change shape, so its nets are routed again.
proc changed_nets {masters signatures} {
  set block [ord::get_db_block]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend ::touched_nets [$iterm getNet] }
    }
    incr resized
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      lappend ::touched_nets $net
    }
  }
  return $resized
}

# SLEW ON THE EXTRACTED VIEW
# repair_design finds the slew misses of routed nets from their extracted parasitics, but sizes and
# buffers them by its own wire estimates, which put them under the limit. At the top that left 25
# misses of up to 126 ps on BUFx2 and INVx3 drivers of the table loader's broadcast to the lanes.
# Each driver still over the limit takes the next larger cell of its family, until none is.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

proc next_size {cell} {
  if {![regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [get_name $cell] -> family flavour]} { return "" }
  set ports [lsort [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]]
  set area [get_property $cell area]
  set best ""
  set best_area 0
  foreach candidate [get_lib_cells */${family}x*${flavour}] {
    set name [get_name $candidate]
    if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+f?$flavour\$" $name]} continue
    if {[lsearch -glob $::dont_use $name] >= 0} continue
    if {[lsort [lmap port [get_lib_pins -of_objects $candidate] { get_name $port }]] ne $ports} continue
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
      set best $name
      set best_area $candidate_area
    }
  }
  return $best
}

proc upsize_slew_drivers {} {
  set sized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $pin] == 1} { lappend drivers [get_full_name [get_cells -of_objects $pin]] }
    }
    set changed 0
    foreach inst [lsort -unique $drivers] {
      set cell [get_lib_cells -of_objects [get_cells $inst]]
      set larger [next_size $cell]
      if {$larger eq ""} {
        puts "eco: $inst ([get_name $cell]) misses slew and has no larger cell"
        continue
      }
      replace_cell $inst $larger
      incr changed
    }
    incr sized $changed
    if {!$changed} break
  }
  puts "eco: $sized drivers upsized for slew, [llength [slew_violators]] slew misses left"
  return $sized
}

# Hold keeps a margin, because hold inside a lane reads a few ps worse in flat timing than alone.
# A round at the top costs a router pass of 30 to 50 minutes, so there the first round runs only
# below the floor. The top's lane pins keep their margin from global route, and its other paths read
# the same in flat timing.
set hold_margin 10
set setup_margin 5
set hold_floor 4
set first_round_hold [expr {[llength $hardened_blocks] ? $hold_floor : $hold_margin}]
foreach round {1 2 3} {
  read_extracted [extract_copy round$round]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_misses [llength [slew_violators]]
  puts [format "eco: round %d extracted, setup %.1f ps, hold %.1f ps, %d slew misses" $round $setup_slack $hold_slack $slew_misses]
  set hold_needed [expr {$round == 1 ? $first_round_hold : $hold_floor}]
  if {$setup_slack >= 0 && $hold_slack >= $hold_needed && !$slew_misses} break

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }

  start_round
  repair_design
  upsize_slew_drivers
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  isolation_buffers_behind_clamps
  report_worst_slack -max
  report_worst_slack -min
  set resized [changed_nets $masters $signatures]
  puts "eco: round $round, $resized cells resized, [llength [lsort -unique $touched_nets]] nets to route again"
  finish_round round$round
}

filler_placement [lmap flavour $flavours { expr {"FILLER*_ASAP7_75t_$flavour"} }]
global_connect
check_placement -verbose
save_stage 14_eco
