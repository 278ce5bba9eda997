set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
# The switched domain's instances (lanes 2 and 3) take their VDD pin from VDD_SW; every other cell
# and block is on VDD. A later rule does not override an earlier one, so the VDD rule leaves them out.
set switched [join [dict get [upf_domains $upf] PD_LANE_SW] |]
add_global_connection -net VDD -inst_pattern "^(?!($switched)\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern "^($switched)\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# BUMP ALIGNMENT
# M9 straps run in VDD/VSS pairs centred under each bump column, so that a bump's pad covers a strap
# of either net, and M8 pairs likewise under each bump row.
set handle [open $bump_map]
set bump_x {}
set bump_y {}
while {[gets $handle line] >= 0} {
  if {[regexp {^(#|bump,)} $line]} continue
  lassign [split $line ,] name net x y
  lappend bump_x $x
  lappend bump_y $y
}
close $handle
if {![llength $bump_x]} { error "pdn: $bump_map holds no bumps" }
set first_column [tcl::mathfunc::min {*}$bump_x]
set first_row [tcl::mathfunc::min {*}$bump_y]

proc pair_offset {settings centre origin} {
  set half_pair [expr {[dict get $settings width] + [dict get $settings spacing] / 2.0}]
  set pitch [dict get $settings pitch]
  return [expr {fmod(fmod($centre - $half_pair - $origin, $pitch) + $pitch, $pitch)}]
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
dict set m9_strap offset [pair_offset $m9_strap $first_column $core_left]
dict set m8_strap offset [pair_offset $m8_strap $first_row $core_bottom]

proc strap {grid layer settings args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset] {*}$args
}

# TOP GRID
# Rails and M5/M6 straps feed the south strip; over the lanes the abstracts keep them out. M7 straps
# cross the whole die and land on the lanes' M6 pins; M8 and M9 carry power only, to the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
strap top M5 $m5_strap -nets {VDD VSS}
strap top M6 $m6_strap -nets {VDD VSS}
strap top M7 $m7_strap -nets {VDD VSS}
strap top M8 $m8_strap -nets {VDD VSS}
strap top M9 $m9_strap -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break V6 and V8 spacing in the kit's deck, so their cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ALWAYS-ON LANES
define_pdn_grid -name lanes_on -voltage_domains CORE -macro -instances {u_lane0 u_lane1} -halo {0 0 0 0}
add_pdn_connect -grid lanes_on -layers {M6 M7} -cut_pitch {0.078 0.078}

# SWITCHED LANES
# Over lanes 2 and 3 the M7-M9 straps are VDD_SW and VSS. Each lane has its own grid, because a macro
# grid counts its strap offsets from the macro's edge.
foreach lane {u_lane2 u_lane3} {
  set box [[$block findInst $lane] getBBox]
  set lane_m9 [dict replace $m9_strap offset [pair_offset $m9_strap $first_column [expr {[$box xMin] / double($dbu)}]]]
  set lane_m8 [dict replace $m8_strap offset [pair_offset $m8_strap $first_row [expr {[$box yMin] / double($dbu)}]]]
  set halo [expr {$lane eq "u_lane2" ? "0 0 $lane_channel 0" : "0 0 0 0"}]
  define_pdn_grid -name switched_$lane -voltage_domains CORE -macro -instances $lane -halo $halo -grid_over_boundary
  strap switched_$lane M7 $m7_strap -nets {VDD_SW VSS}
  strap switched_$lane M8 $lane_m8 -nets {VDD_SW VSS}
  strap switched_$lane M9 $lane_m9 -nets {VDD_SW VSS}
  add_pdn_connect -grid switched_$lane -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid switched_$lane -layers {M7 M8}
  add_pdn_connect -grid switched_$lane -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# RULE BANKS
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# SWITCHED SUPPLY PINS
# A macro grid takes no pin layer, so VDD_SW gets its M9 pins here, on its straps, as VDD and VSS have.
# The VSS straps of the switched grids take bumps too and become VSS pins in the same way; without
# them VSS over lanes 2-3 was fed only through the M8 bridges and dropped 25.5%.
set m9 [[ord::get_db_tech] findLayer M9]
set vdd_sw [$block findNet VDD_SW]
set pin [odb::dbBTerm_create $vdd_sw VDD_SW]
$pin setSigType POWER
$pin setIoType INOUT
$vdd_sw setSpecial
set vss [$block findNet VSS]
set vss_pins [$vss getBTerms]
if {[llength $vss_pins] != 1} { error "pdn: VSS has [llength $vss_pins] pins, one expected" }
set vss_pin [lindex $vss_pins 0]
set pinned {}
foreach bpin [$vss_pin getBPins] {
  foreach box [$bpin getBoxes] {
    lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {net bterm} [list $vdd_sw $pin $vss $vss_pin] {
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $pinned} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 {*}$shape
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  puts "pdn: [$net getName] gets $added M9 pin shapes on the switched grids"
}

# BRIDGES
# pdngen leaves each switched lane's grid apart from the others. Every M8 strap is centred on a bump
# row, so the straps of neighbouring grids lie in line, and the gaps between them are closed with
# pieces of strap of the same width. Lane 2's grid covers the channel to lane 3 (its halo), so that
# VDD_SW is one piece.
set m8 [[ord::get_db_tech] findLayer M8]
set reach [expr {round(20.0 * $dbu)}]
foreach net_name {VSS VDD_SW} {
  set net [$block findNet $net_name]
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} { lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set bridge_wire [odb::dbSWire_create $net ROUTED]
  set bridges {}
  foreach lane {u_lane2 u_lane3} {
    set box [[$block findInst $lane] getBBox]
    foreach piece $pieces {
      lassign $piece left bottom right top
      if {$left < [$box xMin] || $right > [$box xMax] + round($lane_channel * $dbu)} continue
      foreach other $pieces {
        lassign $other other_left other_bottom other_right other_top
        if {$other_bottom != $bottom || $other_top != $top} continue
        if {$other_right < $left && $left - $other_right < $reach} { dict set bridges "$other_right $bottom $left $top" 1 }
        if {$other_left > $right && $other_left - $right < $reach} { dict set bridges "$right $bottom $other_left $top" 1 }
      }
    }
  }
  foreach bridge [dict keys $bridges] {
    lassign $bridge left bottom right top
    foreach other_net $supply_nets {
      if {$other_net eq $net_name} continue
      foreach swire [[$block findNet $other_net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {$m8 ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
          } elseif {[$box getTechLayer] ne $m8} continue
          if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            error "pdn: a $net_name bridge at [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] would short $other_net"
          }
        }
      }
    }
    odb::dbSBox_create $bridge_wire $m8 {*}$bridge STRIPE
  }
  puts "pdn: [dict size $bridges] $net_name bridges on M8"
}

# BUMPS
# Every bump of the committed map must lie on the die and over a strap of its own net on M9.
set handle [open $bump_map]
set bumps 0
set die [$block getDieArea]
while {[gets $handle line] >= 0} {
  if {[regexp {^(#|bump,)} $line]} continue
  lassign [split $line ,] name net x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
    error "pdn: bump $name lies off the die; run make bump-map"
  }
  set landed 0
  set pad [expr {round(8.0 * $dbu)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box xMax] >= $x - $pad && [$box xMin] <= $x + $pad && [$box yMin] <= $y && [$box yMax] >= $y} { set landed 1 }
    }
  }
  if {!$landed} { error "pdn: bump $name ($net) has no $net M9 strap under its pad; run make bump-map" }
  incr bumps
}
close $handle
puts "pdn: $bumps bumps land on their M9 straps"
