set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 9_dplace
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# CLOCK OF A FLOP
# Before the tree a clock pin is on its port's net, or behind one clock gate.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "stitch: no clock port behind [[$iterm getInst] getName]"
}

# A clock pin on its port's net, or behind buffers only.
proc ungated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A flop whose output reaches a port, directly or through buffers and inverters.
proc drives_port {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { return 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# CHAIN UNITS
# A synchroniser's two stages stay together, first stage ahead, so that the first stage feeds only
# its own second stage and no chain ends on it.
set units [dict create]
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*/)stage2\$} $name]} {
    lappend second_stages $inst
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y [list $inst]]
}
foreach inst $second_stages {
  regexp {^(.*/)stage2\$} [$inst getName] -> prefix
  set found 0
  foreach clock [dict keys $units] {
    set list [dict get $units $clock]
    for {set i 0} {$i < [llength $list]} {incr i} {
      lassign [lindex $list $i] x y members
      if {[string match "${prefix}stage1\$*" [[lindex $members 0] getName]]} {
        lset list $i [list $x $y [concat $members [list $inst]]]
        dict set units $clock $list
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} { error "stitch: no first stage for [$inst getName]" }
}

# ORDER BY LOCATION
# Units are cut into vertical strips of equal count, one a chain. Each chain runs north along the
# west half of its strip and back south along the east half, so that it starts and ends near the
# scan pins on the south edge.
proc order_chains {unit_list count} {
  set sorted [lsort -integer -index 0 $unit_list]
  set total [llength $sorted]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set members {}
    foreach unit [concat $west $east] {
      lappend members {*}[lindex $unit 2]
    }
    lappend result $members
  }
  return $result
}

# CHAIN ENDS
# A scan port's net, or the net behind the buffer that the flow put at the port.
proc inside_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "input*" [$inst getName]] && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
    if {[string match "output*" [$inst getName]] && [$iterm isOutputSignal]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drives a scan output from a chain's last element: the port's buffer input, or the port itself.
proc drive_port {port source_net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match "output*" [$inst getName]] && [$iterm isOutputSignal]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $source_net
      return
    }
  }
  # No port buffer: a new one goes beside the pin, so that the port is not on the flop's own net.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::buffer_cell]
  set buffer [odb::dbInst_create $block $master "output_[regsub -all {[][]} $port _]"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
    [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  set port_net [$bterm getNet]
  $bterm disconnect
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $out/scan_chains.txt w]
set clocks [lsort [dict keys $units]]
if {$level eq "top"} {
  if {$clocks ne {core_clk pclk}} { error "stitch: top clocks are $clocks" }
  set pclk_chains [order_chains [dict get $units pclk] $chains]
  set core_units [dict get $units core_clk]

  # CHAIN TAILS
  # Each top chain ends on a core_clk flop with a synchronous reset and an ungated clock, so that
  # scan_out is known after reset. The pclk segment would otherwise end the chain, and most of its
  # flops are the crossing's hold registers, which have no reset. Synthesis marks a flop with a
  # synchronous reset by $_SDFF in its name. The flop nearest the last pclk flop of the chain is
  # taken, leaving out flops that drive an output port, whose budgets the extra load would spend.
  set tails {}
  for {set k 0} {$k < $chains} {incr k} {
    lassign [[lindex $pclk_chains $k end] getLocation] pin_x pin_y
    set best ""
    set best_distance ""
    for {set i 0} {$i < [llength $core_units]} {incr i} {
      lassign [lindex $core_units $i] x y members
      if {[llength $members] != 1} continue
      set inst [lindex $members 0]
      if {![regexp {\$_SDFF(C?E)?_} [$inst getName]] || ![ungated [$inst findITerm CLK]]} continue
      if {[drives_port $inst]} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "stitch: no reset flop left to end chain $k" }
    lappend tails [lindex $core_units $best 2 0]
    set core_units [lreplace $core_units $best $best]
  }
  set core_chains [order_chains $core_units $chains]
} else {
  if {$clocks ne {core_clk}} { error "stitch: lane clocks are $clocks" }
  set core_chains [order_chains [dict get $units core_clk] $chains]
}

set flops 0
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set index 0
  if {$level eq "top"} {
    # Chain k enters lane 0 from its port and runs through lanes 0 to 3 as the RTL joins them. The
    # top's own flops follow on the net that the RTL leads to scan_out[k]: core_clk flops, pclk
    # flops, then the chain's tail.
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      puts $chain_file "$k $index $lane lane"
      incr index
    }
    set previous [inside_net "scan_out\[$k\]"]
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    if {$previous eq $port_net} {
      # Without a port buffer, lane 3's side moves to a net of its own, which drive_port leaves alone.
      set previous [odb::dbNet_create $block "scan_lanes_$k"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    set segments [list [lindex $core_chains $k] [lindex $pclk_chains $k] [list [lindex $tails $k]]]
  } else {
    set previous [inside_net "scan_in\[$k\]"]
    set segments [list [lindex $core_chains $k]]
  }

  set latch_names [lrange [list "" scan_lockup_$k scan_lockup_tail_$k] 0 [llength $segments]-1]
  foreach segment $segments latch_name $latch_names {
    if {$latch_name ne ""} {
      # Lock-up latch at each change of clock, on the last flop's clock. It is open only while that
      # clock is low, so the flop after it sees a new bit half a shift period after the launch,
      # whatever the skew between the two clock pins.
      set last [$block findInst $last_name]
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      puts $chain_file "$k $index $latch_name latch"
      incr index
      incr lockups
    }
    foreach inst $segment {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
      set last_name [$inst getName]
      puts $chain_file "$k $index [$inst getName] flop"
      incr index
      incr flops
    }
  }
  drive_port "scan_out\[$k\]" $previous
}
close $chain_file
puts "stitch: $flops flops and $lockups lock-up latches in $chains chains"

# Every flop must be on a chain.
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq [[$inst findITerm QN] getNet]} { incr loose }
}
if {$loose} { error "stitch: $loose flops still shift into themselves" }

# DEAD ENDS
# The ties and buffers that drove the scan outputs before stitching now drive nothing, and would
# leave a second driver of each port's name in the netlist. They are removed, with their nets.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set used 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend outputs $net
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { set used 1 }
      }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr removed
    set found 1
  }
}
puts "stitch: $removed cells left driving nothing were removed"

# REPAIR AND LEGALIZE
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage 10_stitch
