set level $::env(LEVEL)
set out $::env(OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_dplace"}]
source flow/common.tcl
source flow/$level/setup.tcl

# TARGETS
set targets {
  lane {utilization 0.52 layer_max M6 supply_layer M6}
  top  {utilization 0.54 layer_max M7 supply_layer M9}
}
set target [dict get $targets $level]
set utilization_tolerance 0.01
set channel_max 10.0

set passed 0
set failed {}
proc verdict {name ok detail} {
  global passed failed
  if {$ok} { incr passed; puts "check_floorplan: PASS $name: $detail" } else { lappend failed $name; puts "check_floorplan: FAIL $name: $detail" }
}

read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out/3_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
  puts "check_floorplan: spoiled by $::env(SPOIL)"
  source $::env(SPOIL)
}

proc um {value} { global dbu; return [format %.3f [expr {$value / $dbu}]] }
proc overlaps {a b} {
  lassign $a al ab ar at
  lassign $b bl bb br bt
  return [expr {$al < $br && $bl < $ar && $ab < $bt && $bb < $at}]
}
proc box_of {object} { set box [$object getBBox]; return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
# As counted at the floorplan: synthesized cells and macros over the core, before taps and repair.
# At the top the lane blocks count as macros.
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set measured [expr {$area / ([$core dx] * double([$core dy]))}]
set wanted [dict get $target utilization]
verdict utilization [expr {abs($measured - $wanted) <= $utilization_tolerance && $utilization == $wanted}] \
  [format "%.1f%% at the floorplan, flow setting %.0f%%, target %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $wanted}]]

# MACRO ORIENTATION
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY R180}} {
    lappend wrong "$name $orient"
  } elseif {$master eq "fakeram_256x64"} {
    set expected [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "MY" : "R0"}]
    if {$orient ne $expected} { lappend wrong "$name $orient, not $expected" }
  } elseif {$master eq "fakeram7_2048x39" && [regexp {u_bank(\d)} $name -> bank]} {
    set expected [expr {$bank ? "R0" : "MY"}]
    if {$orient ne $expected} { lappend wrong "$name $orient, not $expected" }
  } elseif {$master eq "pcl_lane" && $orient ne "R0"} {
    lappend wrong "$name $orient, not R0"
  }
}
verdict orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "[llength $macros] macros"}]

# KEEP-OUTS
# No cell within the row halo of a macro, and none in a channel between lanes.
lassign $macro_row_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
set zones {}
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  lappend zones [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]] [$inst getName]
}
set lanes [lsort -integer -index 1 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "pcl_lane"} continue
  list $inst [[$inst getBBox] xMin]
}]]
if {$level eq "top"} {
  set bottoms [lsort -unique [lmap entry $lanes { [[lindex $entry 0] getBBox] yMin }]]
  verdict lanes [expr {[llength $lanes] == 4 && [llength $bottoms] == 1}] \
    "[llength $lanes] lane blocks on [llength $bottoms] rows, 4 on one row expected"
}
set channels {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [lindex $lanes [expr {$index - 1}] 0]
  set east [lindex $lanes $index 0]
  lassign [box_of $west] - bottom west_edge top
  set east_edge [[$east getBBox] xMin]
  lappend channels [list $west_edge $bottom $east_edge $top]
  verdict channel_width [expr {($east_edge - $west_edge) / $dbu <= $channel_max}] \
    "[$west getName] to [$east getName]: [um [expr {$east_edge - $west_edge}]] um"
  lappend zones [list $west_edge $bottom $east_edge $top] "channel [$west getName]-[$east getName]"
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [box_of $inst]
  foreach {zone name} $zones {
    if {[overlaps $box $zone]} { lappend intruders "[$inst getName] in $name" }
  }
}
verdict keep_outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, [join [lrange $intruders 0 2] {; }]" : "[llength $zones] zones clear"}]

# PIN SIDES
proc expected_side {level name} {
  if {$level eq "lane"} { return south }
  if {[string match hdr_* $name]} { return west }
  if {[string match match_* $name]} { return east }
  return south
}
set misplaced {}
set layer_max [dict get $target layer_max]
set max_level [[[ord::get_db_tech] findLayer $layer_max] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side ""
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      set expected [expected_side $level $name]
      if {$side ne $expected} { lappend misplaced "$name on [expr {$side eq "" ? "no" : $side}] edge, not $expected" }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] "; "] : "[llength [$block getBTerms]] ports on their edges"}]

# ROUTING LAYERS
set settings_ok [expr {$signal_layer_max eq $layer_max && $clock_layer_max eq $layer_max}]
set supply_layer [dict get $target supply_layer]
set supply_pins_ok 1
foreach net $supply_nets {
  set found 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr found
        if {[[$box getTechLayer] getName] ne $supply_layer} { set supply_pins_ok 0 }
      }
    }
  }
  if {!$found} { set supply_pins_ok 0 }
}
verdict routing_layers [expr {$settings_ok && $supply_pins_ok}] \
  "signals and clocks up to $signal_layer_max/$clock_layer_max (target $layer_max), supply pins on $supply_layer"

if {$level eq "lane"} {
  # A third of the M6 tracks, less those under the straps, stay reserved for the top.
  set m6 [[ord::get_db_tech] findLayer M6]
  set tracks [llength [[$block findTrackGrid $m6] getGridY]]
  set bands 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} { incr bands }
  }
  verdict m6_bands [expr {$bands >= 0.25 * $tracks && $bands <= $tracks / 3 + 1}] "$bands of $tracks M6 tracks reserved"
}

if {$level eq "top"} {
  # CLAMPS
  # The clamp gates themselves (the kit cells in the clamp wrappers); repair buffers may sit elsewhere.
  set strays {}
  set clamps 0
  foreach index {2 3} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} { lappend strays "u_lane$index missing"; continue }
    set lane_bottom [[$lane getBBox] yMin]
    foreach inst $cells {
      if {![string match "u_clamp$index/*/u_clamp" [string map {\\ ""} [$inst getName]]]} continue
      incr clamps
      if {$lane_bottom - [[$inst getBBox] yMax] > round(4.0 * $dbu)} { lappend strays [$inst getName] }
    }
  }
  verdict clamps [expr {$clamps && ![llength $strays]}] \
    [expr {[llength $strays] ? "[llength $strays] of $clamps clamps away from their lane, [lindex $strays 0]" : "$clamps clamps of lanes 2-3 in the rows under them"}]
}

# SCAN
# Every flop is a scan flop with SE on scan_en. Chains are traced once they are stitched.
# The instance behind a net, followed back through buffers and inverters that repair has added.
proc origin {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  }
  return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set loose {}
set latches {}
set stitched 0
set flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL)} $master]} { lappend latches $inst; continue }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} continue
  incr flops
  if {![string match SDFH* $master]} { lappend plain "[$inst getName] ($master)"; continue }
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net ne $scan_enable && [origin $enable_net] ne ""} { lappend loose [$inst getName] }
  if {[origin [[$inst findITerm SI] getNet]] ne $inst} { incr stitched }
}
verdict scan_flops [expr {![llength $plain] && ![llength $loose]}] \
  "$flops flops, [llength $plain] without scan, [llength $loose] with SE off scan_en[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"

# CHAIN TRACING
proc bare {object} { return [string map {\\ ""} [$object getName]] }

# The port or output pin that drives a net, or "" when nothing does.
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return ""
}

# The clock port behind a clock pin, through clock buffers, inverters and clock gates.
proc clock_source {iterm} {
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set source [source_of $net]
    if {$source eq ""} { return "" }
    lassign $source kind object
    if {$kind eq "port"} { return $object }
    set driver [$object getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Walks one chain back from its scan output to the port it starts at. Elements come out in shift
# order as {kind instance}, with the chain's start (a port name, or what stopped the walk) and the
# number of inverters passed.
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set elements {}
  set inverters 0
  set visited [dict create]
  set start ""
  while {$start eq ""} {
    if {$net eq "NULL"} { set start "an unconnected pin"; break }
    set source [source_of $net]
    if {$source eq ""} { set start "undriven net [bare $net]"; break }
    lassign $source kind object
    if {$kind eq "port"} { set start $object; break }
    set inst [$object getInst]
    if {[dict exists $visited $inst]} { set start "a loop at [bare $inst]"; break }
    dict set visited $inst 1
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    set next ""
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      if {[string match INV* [$master getName]]} { incr inverters }
      set next [$inst findITerm A]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      set elements [linsert $elements 0 [list flop $inst]]
      set next [$inst findITerm SI]
    } elseif {[regexp {^(DHL|DLL)} [$master getName]] && $pin eq "Q"} {
      set elements [linsert $elements 0 [list latch $inst]]
      set next [$inst findITerm D]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      set elements [linsert $elements 0 [list lane $inst $bit]]
      set next [$inst findITerm "scan_in\[$bit\]"]
    } elseif {[regexp {^u_clamp\d/} [bare $inst]] && [string match AND* [$master getName]]} {
      # The clamp input that a lane drives, the other being the clamp enable.
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set behind [origin [$iterm getNet]]
        if {$behind ne "" && [[$behind getMaster] isBlock]} { set next $iterm }
      }
      if {$next eq ""} { set start "clamp [bare $inst] with no input from a lane"; break }
      set elements [linsert $elements 0 [list clamp $inst]]
    } else {
      set start "[bare $inst] ([$master getName]) pin $pin"
      break
    }
    if {$next eq "NULL"} { set start "[bare $inst] with no pin on the chain"; break }
    set net [$next getNet]
  }
  return [list $elements $start $inverters]
}

# The sequential pins and ports that a net reaches, through any combinational logic.
proc cone_ends {net} {
  set ends {}
  set nets [list $net]
  set crossed [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend ends [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
        lappend ends [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      if {[dict exists $crossed $inst]} continue
      dict set crossed $inst 1
      if {[dict size $crossed] > 200} { return [list {gates {}}] }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $ends
}

set chain_count 8
if {!$stitched} {
  puts "check_floorplan: chains not stitched yet (every SI on its own QN), so not traced"
  verdict lockups [expr {![llength $latches]}] "[llength $latches] latches before stitching"
} else {
  # CHAINS
  set faults {}
  set on_chain [dict create]
  set lengths {}
  set chain_elements {}
  set lane_order {}
  if {$level eq "top"} { set lane_order {u_lane0 u_lane1 u_lane2 u_clamp2 u_lane3 u_clamp3} }
  # Lanes first, then the top's own flops
  for {set k 0} {$k < $chain_count} {incr k} {
    if {[$block findBTerm "scan_out\[$k\]"] eq "NULL"} { lappend faults "no port scan_out\[$k\]"; lappend chain_elements {}; continue }
    lassign [trace_chain "scan_out\[$k\]"] elements start inverters
    lappend chain_elements $elements
    if {$start ne "scan_in\[$k\]"} { lappend faults "chain $k starts at $start" }
    set count 0
    set latch_count 0
    set head {}
    set top_element ""
    foreach element $elements {
      lassign $element kind inst bit
      switch $kind {
        flop {
          incr count
          dict lappend on_chain $inst $k
          set top_element [bare $inst]
        }
        latch {
          incr latch_count
          set top_element [bare $inst]
        }
        lane {
          lappend head [bare $inst]
          if {$bit != $k} { lappend faults "chain $k passes [bare $inst] on scan_out\[$bit\]" }
          if {$top_element ne ""} {
            lappend faults "chain $k has $top_element ahead of [bare $inst]/scan_in\[$bit\]"
            set top_element ""
          }
        }
        clamp { lappend head [lindex [split [bare $inst] /] 0] }
      }
    }
    if {$head ne $lane_order} { lappend faults "chain $k passes [expr {[llength $head] ? $head : "no lane"}], not [expr {[llength $lane_order] ? $lane_order : "none"}]" }
    lappend lengths $count
    set through [expr {[llength $head] ? "through [join $head], then " : ""}]
    puts "check_floorplan: chain $k from $start, ${through}$count flops and $latch_count [expr {$latch_count == 1 ? "latch" : "latches"}], $inverters [expr {$inverters == 1 ? "inverter" : "inverters"}] (parity [expr {$inverters % 2 ? "odd" : "even"}])"
  }
  set missing 0
  set repeated 0
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $on_chain $inst]} {
      if {!$missing} { lappend faults "[bare $inst] on no chain" }
      incr missing
    } elseif {[llength [dict get $on_chain $inst]] > 1} {
      if {!$repeated} { lappend faults "[bare $inst] on chains [dict get $on_chain $inst]" }
      incr repeated
    }
  }
  set lengths [lsort -integer $lengths]
  verdict chains [expr {![llength $faults] && !$missing && !$repeated}] \
    "[llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flops, $missing flops on no chain, $repeated on more than one[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {; }]" : ""}]"

  # CHAIN ENDS
  # A chain's last flop is the one ahead of its scan output, at both levels.
  set faults {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set last [lindex $chain_elements $k end]
    if {[lindex $last 0] eq "flop" && [string match "*/stage1\$*" [bare [lindex $last 1]]]} {
      lappend faults "chain $k ends on [bare [lindex $last 1]]"
    }
  }
  set first_stages 0
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {^(.*/)stage1\$} [bare $inst] -> prefix]} continue
    incr first_stages
    set wanted {}
    foreach end [cone_ends [[$inst findITerm QN] getNet]] {
      lassign $end other pin
      if {$other eq "port"} { lappend faults "[bare $inst] QN reaches port $pin"; continue }
      if {$other eq "gates"} { lappend faults "[bare $inst] QN reaches over 200 gates"; continue }
      if {![string match "${prefix}stage2\$*" [bare $other]] || $pin ni {D SI}} {
        lappend faults "[bare $inst] QN reaches [bare $other] $pin"
      } else {
        lappend wanted $pin
      }
    }
    if {[lsort -unique $wanted] ne {D SI}} { lappend faults "[bare $inst] QN reaches [lsort -unique $wanted] of its second stage, not D and SI" }
  }
  verdict chain_ends [expr {![llength $faults]}] \
    "$first_stages synchroniser first stages[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {; }]" : ", and no chain ends on one or takes one's output past its second stage"}]"

  # LOCK-UP LATCHES
  # At each change of clock along a chain, a latch clocked by the launching flop's clock.
  set faults {}
  set chained_latches [dict create]
  set changes 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set previous ""
    set previous_clock ""
    set latch ""
    foreach element [lindex $chain_elements $k] {
      lassign $element kind inst
      switch $kind {
        clamp continue
        latch {
          dict set chained_latches $inst 1
          set latch $inst
          continue
        }
        lane { set clock [clock_source [$inst findITerm core_clk]] }
        flop { set clock [clock_source [$inst findITerm CLK]] }
      }
      if {$clock eq ""} { lappend faults "no clock port behind [bare $inst]"; continue }
      if {$previous ne "" && $clock ne $previous_clock} {
        incr changes
        if {$latch eq ""} {
          lappend faults "chain $k from [bare $previous] ($previous_clock) to [bare $inst] ($clock) with no latch"
        } elseif {[set latch_clock [clock_source [$latch findITerm CLK]]] ne $previous_clock} {
          lappend faults "[bare $latch] on chain $k clocked by [expr {$latch_clock eq "" ? "no port" : $latch_clock}], not $previous_clock"
        }
      }
      set previous $inst
      set previous_clock $clock
      set latch ""
    }
  }
  foreach inst $latches {
    if {$level eq "lane"} { lappend faults "latch [bare $inst] in the lane" }
    if {![dict exists $chained_latches $inst]} { lappend faults "latch [bare $inst] on no chain" }
  }
  verdict lockups [expr {![llength $faults]}] \
    "$changes clock changes along the chains, [llength $latches] latches[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {; }]" : ""}]"
}

if {[llength $failed]} {
  puts "check_floorplan: FAIL $level, [llength $failed] failed ([join [lsort -unique $failed] {, }]), $passed passed"
  exit 1
}
puts "check_floorplan: PASS $level, $passed passed"
