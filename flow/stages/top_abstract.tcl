set out $::env(OUT)
set view $::env(VIEW)
source flow/common.tcl
source flow/top/setup.tcl
file mkdir $out/views

# ABSTRACT
# Every layer up to M7 is blocked except a strip along each edge that carries pins on that layer,
# so that chip integration reaches every pin from outside the die. M8 and M9 hold only the grid, and
# every strap on them is shown as a supply pin.
if {$view eq "lef"} {
  set_thread_count $threads
  read_db $out/final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "top_abstract: the die starts at [$die xMin] [$die yMin], and the abstract's SIZE counts from 0 0"
  }
  set width [$die xMax]
  set height [$die yMax]

  # SIGNAL PINS
  # Each pin's own wire is removed in memory. In the strip it would be written as an obstruction
  # touching the pin, which the chip's router flags against the pin's end of line, as it did on
  # the lane. Beyond the strip the layer is blocked anyway.
  set strips {}
  set pin_boxes {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 == 0} {
          dict lappend strips [list $layer west] [list $y0 $y1 $x1]
        } elseif {$x1 == $width} {
          dict lappend strips [list $layer east] [list $y0 $y1 [expr {$width - $x0}]]
        } elseif {$y0 == 0} {
          dict lappend strips [list $layer south] [list $x0 $x1 $y1]
        } elseif {$y1 == $height} {
          dict lappend strips [list $layer north] [list $x0 $x1 [expr {$height - $y0}]]
        } else {
          error "top_abstract: pin [$bterm getName] lies off the die edge"
        }
        lappend pin_boxes [list $layer $x0 $y0 $x1 $y1]
      }
    }
    set wire [[$bterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {!$pin_count} { error "top_abstract: the block has no signal pins" }

  # OBSTRUCTIONS
  # A strip reaches 0.5 um beyond its deepest pin and its outermost pins. Other nets' wires and
  # cells inside it stay in the abstract as they are.
  set clearance [expr {round(0.5 * $dbu)}]
  set last_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
  set obstructed {}
  for {set level 1} {$level <= $last_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    set depth {west 0 east 0 south 0 north 0}
    set span {}
    foreach edge {west east south north} {
      if {![dict exists $strips [list $name $edge]]} continue
      set pins [dict get $strips [list $name $edge]]
      dict set depth $edge [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $clearance}]
      dict set span $edge [list \
        [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - $clearance}] \
        [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]] + $clearance}]]
    }
    set west [dict get $depth west]
    set east [expr {$width - [dict get $depth east]}]
    set south [dict get $depth south]
    set north [expr {$height - [dict get $depth north]}]
    set boxes [list [list $west $south $east $north]]
    foreach {edge x0 x1} [list west 0 $west east $east $width] {
      if {![dict exists $span $edge]} continue
      lassign [dict get $span $edge] low high
      lappend boxes [list $x0 0 $x1 $low] [list $x0 $high $x1 $height]
    }
    foreach {edge y0 y1} [list south 0 $south north $north $height] {
      if {![dict exists $span $edge]} continue
      lassign [dict get $span $edge] low high
      lappend boxes [list $west $y0 $low $y1] [list $high $y0 $east $y1]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {max($x0, 0)}]
      set y0 [expr {max($y0, 0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      if {$x1 <= $x0 || $y1 <= $y0} continue
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      lappend obstructed [list $name $x0 $y0 $x1 $y1]
    }
  }

  # A strip of one edge must not be closed by the blocked corner of another.
  foreach pin $pin_boxes {
    lassign $pin layer px0 py0 px1 py1
    foreach box $obstructed {
      lassign $box name x0 y0 x1 y1
      if {$name eq $layer && $x0 < $px1 + $clearance && $x1 > $px0 - $clearance \
            && $y0 < $py1 + $clearance && $y1 > $py0 - $clearance} {
        error "top_abstract: an obstruction on $layer comes within 0.5 um of the pin at $px0 $py0"
      }
    }
  }

  # SUPPLY PINS
  # The M9 straps are the supply pins already, both the top grid's and those of the switched lanes.
  # The M8 straps and bridges join them here.
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set supply_shapes {}
  foreach name $supply_nets {
    set net [$block findNet $name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { error "top_abstract: $name has [llength $bterms] pins, one expected" }
    set bterm [lindex $bterms 0]
    set m9_shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m9} { incr m9_shapes }
      }
    }
    set m8_shapes 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr m8_shapes
      }
    }
    if {!$m8_shapes || !$m9_shapes} {
      error "top_abstract: $name has $m8_shapes M8 and $m9_shapes M9 straps, both are needed"
    }
    dict set supply_shapes $name "$m8_shapes M8 and $m9_shapes M9"
  }

  # BUMP SITES
  # Each bump of the map is a port of class BUMP on its own rail: the square of the nearest M9
  # strap of the bump's net, in the bump's row. The strap must lie within half a bump pitch.
  set reach [expr {round($bump_pitch / 2.0 * $dbu)}]
  set bump_ports {}
  set handle [open $bump_map]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(#|bump,)} $line]} continue
    lassign [split $line ,] bump net x y
    if {$net ni $supply_nets} { error "top_abstract: bump $bump is on $net, which is no supply of the block" }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set landing {}
    set nearest $reach
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        if {[$box yMin] > $y || [$box yMax] < $y} continue
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        if {$offset > $nearest} continue
        set nearest $offset
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        set landing [list [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]]
      }
    }
    if {![llength $landing]} { error "top_abstract: bump $bump has no $net M9 strap within half a bump pitch" }
    dict lappend bump_ports $net [list $bump {*}$landing]
  }
  close $handle
  if {![dict size $bump_ports]} { error "top_abstract: $bump_map holds no bumps" }

  set lef $out/views/$design.lef
  write_abstract_lef -bloat_factor 0 $lef

  # LEF EDITS
  # The obstructions above M7 are the grid's own straps, which the supply pins already show, so they
  # are left out. The bump ports go at the end of each supply pin.
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set section ""
  set layer ""
  set obstruction_layers {}
  set obstruction_boxes {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$section eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      foreach port [expr {[dict exists $bump_ports $pin] ? [dict get $bump_ports $pin] : {}}] {
        lassign $port bump x0 y0 x1 y1
        lappend kept "    PORT" "      CLASS BUMP ;" "      LAYER M9 ;" \
          [format "        RECT %.3f %.3f %.3f %.3f ; # %s" \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $bump] \
          "    END"
      }
      set section ""
    }
    if {$section eq "obs" && [regexp {^\s*LAYER\s} $line] || $section eq "obs" && [regexp {^\s*RECT\s} $line]} {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level == 0 || $level > $last_level} continue
      if {$layer ni $obstruction_layers} { lappend obstruction_layers $layer }
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend obstruction_boxes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      }
    }
    lappend kept $line
  }
  for {set level 1} {$level <= $last_level} {incr level} {
    set name [[$tech findRoutingLayer $level] getName]
    if {$name ni $obstruction_layers} { error "top_abstract: $lef has no obstruction on $name" }
  }
  foreach pin $pin_boxes {
    lassign $pin layer px0 py0 px1 py1
    foreach box $obstruction_boxes {
      lassign $box name x0 y0 x1 y1
      if {$name eq $layer && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
        error "top_abstract: an obstruction on $layer touches the pin at [expr {$px0 / double($dbu)}] [expr {$py0 / double($dbu)}]"
      }
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle

  set bumps [tcl::mathop::+ {*}[lmap {net ports} $bump_ports {llength $ports}]]
  puts "top_abstract: $pin_count signal pins, obstructions on [join $obstruction_layers { }]"
  dict for {name shapes} $supply_shapes {
    puts "top_abstract: $name pin on $shapes straps, [llength [expr {[dict exists $bump_ports $name] ? [dict get $bump_ports $name] : {}}]] bump ports"
  }
  puts "top_abstract: $bumps bump ports in all"
  exit
}

# TIMING VIEW
# One corner a session in sta, from the flat netlists of the top and its lanes with both SPEFs, as
# flat timing reads the block. The mean clock arrival then counts the lanes' registers too, as the
# port budgets of flat timing and sign-off do.
set corner [lindex [dict keys [dict filter $corner_tags value $view]] 0]
foreach lib [concat [corner_libs $corner] [macro_libs $sram_masters]] {
  read_liberty $lib
}
set lane_out $::env(LANE_OUT)
read_verilog $lane_out/final.v
read_verilog $out/final.v
link_design $design
read_spef $out/final.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $lane_out/final.spef
}
set ::sdc_for_views 1
set ::clock_tree_built 1

# DRIVERS
# The clock ports keep the SDC's driving cell, so that the clocks arrive as sign-off times them and
# the SDC takes the same reference register. write_timing_model would add a data input's driving
# cell to that input's checks, and the chip's own driver is added again where the view is used.
# The data inputs are therefore characterized without it, at the slews that it gives at each port
# (measured by top_input_slews.tcl). Written at zero slew and without the clock ports' driver,
# the view of the header inputs was 19 ps optimistic at SS.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
  set ports [lmap port [lindex $args end] {expr {[get_name $port] in $clock_ports ? $port : [continue]}}]
  if {[llength $ports]} { sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports }
}
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set handle [open $out/abstract/input_slews_$view.txt]
set rows [split [string trim [read $handle]] "\n"]
close $handle
set characterized 0
foreach row $rows {
  lassign $row name max_rise max_fall min_rise min_fall
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} { error "top_abstract: the slew file names $name, which is no single port" }
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
  incr characterized
}
if {$characterized != [llength [all_inputs]] - [llength [all_clocks]]} {
  error "top_abstract: $characterized input slews for [llength [all_inputs]] inputs and [llength [all_clocks]] clocks"
}
puts "top_abstract: $characterized data inputs characterized at their driven slews"

# The lane SRAMs have only a typical view and take the lane SDC's 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DERATES
# write_timing_model sets the SDC's derates aside, so the checks that it gives the inputs leave out
# the OCV on the data path and on both clock paths, up to 70 ps at SS on a tree of about 600 ps.
# Each input's setup and hold checks are raised by what the derates take from its worst slack.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} { dict set slacks [get_name $port] $check [get_property [lindex $paths 0] slack] }
    }
  }
  return $slacks
}
set derated [input_slacks]
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  set_timing_derate -$side 1.0 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
}
set plain [input_slacks]
set derate_share {}
dict for {port checks} $derated {
  dict for {check slack} $checks {
    if {![dict exists $plain $port $check]} { error "top_abstract: $port has a $check path only with derates" }
    dict set derate_share $port $check [expr {max(0.0, [dict get $plain $port $check] - $slack)}]
  }
}

set lib $out/views/${design}_$view.lib
write_timing_model -library_name ${design}_$view $lib

# CLOCK INSERTION
# write_timing_model gives each clock pin the earliest and the latest register latency as its
# clock tree path, and a chip timed with ideal clocks takes those as the point where its edge
# arrives. The port budgets count from the mean arrival at the registers, so both are set to that
# mean, where the SDC's budgets and the chip's own registers meet.
#
# The SDC realizes the mean as the register that at_mean_arrival takes as nearest to it, launching
# inputs at its latest arrival for setup and at its earliest for hold, about 14 ps either side of
# the mean at SS. The input checks are raised by that spread as well, so the view keeps the SDC's
# budgets.
sta::worst_slack_cmd max
set references {}
set means {}
set spreads {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set chosen [array names ::clock_arrival::chosen "$name,*"]
  if {[llength $chosen] != 1} { error "top_abstract: the SDC took [llength $chosen] reference registers for $name, one expected" }
  set vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
  foreach side {min max} {
    set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] script {key time} {
      expr {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"}
    }]]
    if {[llength $times] != 1} { error "top_abstract: [llength $times] $side rising arrivals of $name at its reference register" }
    dict set references $port $side [sta::time_sta_ui [lindex $times 0]]
  }
  dict set means $port [mean_clock_arrival $name]
  dict set spreads $name setup [expr {max(0.0, [dict get $references $port max] - [dict get $means $port])}]
  dict set spreads $name hold [expr {max(0.0, [dict get $means $port] - [dict get $references $port min])}]
  puts [format "top_abstract: %s reference register %s at %.1f to %.1f ps, mean register arrival %.1f ps" \
    $name [lindex [split [lindex $chosen 0] ,] 1] [dict get $references $port min] [dict get $references $port max] \
    [dict get $means $port]]
}
set handle [open $lib]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set tree 0
set related ""
set check ""
set edited {}
set raised {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set tree 0
    set check ""
  }
  if {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line]} { set tree 1 }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related
  regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check
  if {$tree && [dict exists $means $pin] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head value tail]} {
    set line $head[format %.5f [dict get $means $pin]]$tail
    dict lappend edited $pin $value
  }
  if {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head value tail]} {
    if {![dict exists $derate_share $pin $check]} { error "top_abstract: $lib has a $check check on $pin, which has no $check path" }
    if {![dict exists $spreads $related $check]} { error "top_abstract: $lib checks $pin against $related, which is no clock of the SDC" }
    set share [expr {[dict get $derate_share $pin $check] + [dict get $spreads $related $check]}]
    set line $head[format %.5f [expr {$value + $share}]]$tail
    dict lappend raised $check $share
  }
  lappend kept $line
}
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines "\n"]]} { error "top_abstract: $lib does not count time in ps" }
dict for {port mean} $means {
  if {![dict exists $edited $port] || [llength [dict get $edited $port]] != 4} {
    error "top_abstract: $lib has no rise and fall clock tree path, earliest and latest, on $port"
  }
  set tool [dict get $edited $port]
  puts [format "top_abstract: %s clock tree path %.1f to %.1f ps set to the mean register arrival, %.1f ps" \
    $port [tcl::mathfunc::min {*}$tool] [tcl::mathfunc::max {*}$tool] $mean]
}
foreach check {setup hold} {
  if {![dict exists $raised $check]} { error "top_abstract: $lib has no $check check on an input" }
  set shares [dict get $raised $check]
  puts [format "top_abstract: %d %s checks raised for the derates and the reference register by %.1f to %.1f ps" \
    [llength $shares] $check [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares]]
}
set handle [open $lib w]
puts -nonewline $handle [join $kept "\n"]
close $handle
