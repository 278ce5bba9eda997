set level $::env(LEVEL)
set corner $::env(CORNER)
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "none"}]
source flow/common.tcl
source flow/$level/setup.tcl
set clocks [dict get {lane {core_clk} top {core_clk pclk}} $level]

proc fail {item text} {
  global level corner
  puts "clock_tree: FAIL $level $corner: $item: $text"
  exit 1
}

if {![dict exists {SS slow FF fast} $corner]} { fail inputs "unknown corner $corner" }
set library_corner [dict get {SS slow FF fast} $corner]
foreach file [concat $odb [expr {$spef eq "none" ? {} : $spef}] [block_libs $library_corner]] {
  if {![file readable $file]} { fail inputs "$file is missing" }
}

# SESSION
read_db $odb
read_views $library_corner
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
  puts "clock_tree: spoiled by $::env(SPOIL)"
  source $::env(SPOIL)
}
set_asap7_rc
if {$spef eq "none"} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# The tree builder names its buffers clkbuf_*, so a database without them has no tree.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}
if {!$tree_buffers} { fail tree "no clock tree buffer (clkbuf_*) in $odb" }

# LANE INSERTION
# A lane is a sink of the top's tree, and its own insertion delay comes from the max_clock_tree_path
# arc that its timing view gives on core_clk.
set lane_insertion 0.0
set lane_pins {}
if {$level eq "top"} {
  set view [lindex [block_libs $library_corner] 0]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {$start < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
          $group -> lane_insertion]} {
    fail view "$view gives no max_clock_tree_path on core_clk"
  }
  set lane_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pcl_lane" *] -filter "name == core_clk"]
  if {[llength $lane_pins] != 4} { fail sinks "[llength $lane_pins] lane clock pins found, 4 expected" }
}

# ARRIVALS
# Late arrival of the rising edge at each register and SRAM clock pin, and at each lane's clock pin
# plus the lane's own insertion delay.
set words {}
foreach name $clocks {
  if {![llength [get_clocks -quiet $name]]} { fail clock "no clock $name" }
  # The lane's view holds setup arcs, so its clock pin may already count as a register's.
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $name]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "pcl_lane"} { lappend sinks $pin }
  }
  if {$name eq "core_clk"} { set sinks [concat $sinks $lane_pins] }
  if {![llength $sinks]} { fail sinks "$name reaches no register or macro" }

  set arrivals {}
  set kinds {}
  foreach pin $sinks {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail sinks "$name has no arrival at [get_full_name $pin]" }
    if {$master eq "pcl_lane"} { set arrival [expr {$arrival + $lane_insertion}] }
    lappend arrivals $arrival
    dict lappend kinds [expr {$master eq "pcl_lane" ? "lanes" : [string match fakeram* $master] ? "SRAMs" : "registers"}] $arrival
  }

  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sink_words [join [lmap {kind values} $kinds {
    format "%d %s %.1f to %.1f" [llength $values] $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }] ", "]
  lappend words [format "%s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (%s)" \
    $name $least $mean $most [expr {$most - $least}] $sink_words]
}

set notes ", $tree_buffers tree buffers[expr {$spef eq "none" ? ", placement parasitics" : ""}]"
if {$level eq "top"} { append notes [format ", lane insertion %.1f ps from its view" $lane_insertion] }
puts "clock_tree: PASS $level $corner: [join $words {; }]$notes"
