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
# reads, so it runs in a session of its own on a copy written here. A second round runs only if
# the first one's routing left a miss, since rerouting changes the coupling of neighbouring nets
# (a header input lost 50 ps of hold that way).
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

# Hold keeps a margin, because hold inside a lane reads a few ps worse in flat timing than alone.
set hold_margin 10
set setup_margin 5
set hold_floor 4
foreach round {1 2} {
  read_extracted [extract_copy round$round]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: round %d extracted, setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
  if {$round > 1 && $setup_slack >= 0 && $hold_slack >= $hold_floor} break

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
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
