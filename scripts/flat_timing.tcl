set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {item text} {
  global mode corner
  puts "flat_timing: FAIL $mode $corner: $item: $text"
  exit 1
}

source flow/common.tcl
if {![dict exists {SS slow FF fast} $corner]} { fail inputs "unknown corner $corner" }
set library_corner [dict get {SS slow FF fast} $corner]
set spef_given [expr {$top_spef ne "none" || $lane_spef ne "none"}]
set inputs [list $top_netlist $lane_netlist]
if {$spef_given} { lappend inputs $top_spef $lane_spef }
foreach file $inputs {
  if {![file readable $file]} { fail inputs "$file is missing" }
}

# LIBRARIES
foreach lib [concat [corner_libs $library_corner] [macro_libs $sram_masters]] {
  read_liberty $lib
}

# NETLISTS
# The top netlist instantiates pcl_lane and the lane netlist defines it, so the link is flat.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pcl_top
foreach lane $lanes {
  set cells [get_cells -quiet $lane/*]
  if {![llength $cells]} { fail link "$lane has no cells after the link" }
}

# Taps, fill and decap have no Liberty view. Any other cell without one would cut its paths.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict incr unlinked $master }
}
if {[dict size $unlinked]} { fail link "cells without a Liberty view (master and count): $unlinked" }

# PARASITICS
# The lane's SPEF is read once for every copy, under the copy's instance name.
if {$spef_given} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# CONSTRAINTS
# Before the tree is built (CLOCK_TREE_BUILT=0) the clocks stay ideal.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc constraints/pcl_top.sdc
# The lane SRAMs have only a typical view, so they take the same 10% derate as in the lane's own SDC.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
  puts "flat_timing: spoiled by $::env(SPOIL)"
  source $::env(SPOIL)
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} { fail slack "no slack was found (setup $setup_wns, hold $hold_wns)" }
}

# Every lane copy must hold timed registers, so that a copy left unlinked or unclocked shows.
foreach lane $lanes {
  set data_pins [get_pins -quiet $lane/*/D]
  if {![llength $data_pins] || ![llength [find_timing_paths -path_delay max -to $data_pins]]} {
    fail link "no path into the registers of $lane"
  }
}

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/flat_timing"}]
set report $report_dir/${mode}_$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# ANNOTATION
# The report names each unannotated or partly annotated driver, and under a partly annotated one its
# loads, indented further. A driver counts only when its net has a load, because unread inputs and
# the tree's dummy loads are left out of the SPEF.
set unannotated {}
if {$spef_given} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set listed 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} { set listed 1; continue }
    if {!$listed || [string trim $line] eq "" || [string match "  *" $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} { fail annotation "unparsed line in the annotation report: $line" }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      fail annotation "unparsed line in the annotation report: $line"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  set handle [open $report a]
  puts $handle $annotation
  close $handle
}

set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps%s" \
  $setup_wns $setup_tns $hold_wns $hold_tns [expr {$spef_given ? "" : ", no parasitics"}][expr {$::clock_tree_built ? "" : ", ideal clocks"}]]
if {[llength $unannotated]} {
  fail annotation "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]; $figures"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  fail slack $figures
}
puts "flat_timing: PASS $mode $corner: $figures"
