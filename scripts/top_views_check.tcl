set part $::env(PART)
set results_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/top_views"}]
set corners {SS FF}
set optimism_limit 10.0

# PORT GROUPS
# Each group has one budget in the top's SDC. Inputs are timed from the port, outputs to it.
set port_groups {
  header_inputs {from {hdr_valid hdr_data[*]}}
  header_ready  {to   {hdr_ready}}
  match_outputs {to   {match_valid match_data[*]}}
  match_ready   {from {match_ready}}
  apb_inputs    {from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  apb_outputs   {to   {apb_prdata[*] apb_pready apb_pslverr}}
}
set checks {setup max hold min}

proc fail {item text} {
  global part
  set where [expr {$part eq "table" ? "table" : "$part $::env(CORNER)"}]
  puts "top_views: FAIL $where: $item: $text"
  exit 1
}

# TABLE
# No design is read: the slacks of every session are joined into one table, and a row that is
# missing fails the check as a budget miss would. Each failure names its port group.
if {$part eq "table"} {
  proc read_slacks {path} {
    if {![file readable $path]} { return {} }
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $lines end] ne "end"} { return {} }
    set slacks {}
    foreach line [lrange $lines 0 end-1] {
      if {[llength $line] != 3} { return {} }
      lassign $line group check slack
      dict set slacks $group $check $slack
    }
    return $slacks
  }

  set rows {}
  set failures {}
  set run_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corners}]
  if {![llength $run_corners]} { fail inputs "no corner to tabulate" }
  foreach corner $run_corners {
    if {$corner ni $corners} { fail inputs "unknown corner $corner" }
  }
  foreach corner $run_corners {
    set view [read_slacks $results_dir/view_$corner.txt]
    set flat [read_slacks $results_dir/flat_$corner.txt]
    foreach {group ends} $port_groups {
      foreach {check min_max} $checks {
        set view_slack [expr {[dict exists $view $group $check] ? [dict get $view $group $check] : "none"}]
        set flat_slack [expr {[dict exists $flat $group $check] ? [dict get $flat $group $check] : "none"}]
        if {![string is double -strict $view_slack] || ![string is double -strict $flat_slack]} {
          lappend rows [list $group $corner $check $view_slack $flat_slack "--"]
          set missing [expr {[string is double -strict $view_slack] ? "flat" : "view"}]
          lappend failures [list $group "no $missing slack at $corner $check (see $results_dir)"]
          continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        lappend rows [list $group $corner $check $view_slack $flat_slack [format %.1f $difference]]
        foreach {name slack} [list "the view" $view_slack "flat timing" $flat_slack] {
          if {$slack < 0} {
            lappend failures [list $group "misses its budget by [format %.1f [expr {-$slack}]] ps at $corner $check in $name"]
          }
        }
        if {$difference > $optimism_limit} {
          lappend failures [list $group "the view is optimistic by [format %.1f $difference] ps at $corner $check"]
        }
      }
    }
  }

  set table [list [format "%-14s %-6s %-6s %10s %10s %12s" "port group" corner check "view ps" "flat ps" "view - flat"]]
  foreach row $rows {
    lassign $row group corner check view_slack flat_slack difference
    lappend table [format "%-14s %-6s %-6s %10s %10s %12s" $group $corner $check $view_slack $flat_slack $difference]
  }
  file mkdir $results_dir
  set handle [open $results_dir/table.txt w]
  puts $handle [join $table "\n"]
  close $handle
  puts [join $table "\n"]
  foreach failure [lrange $failures 0 end-1] {
    puts "top_views: FAIL table: [lindex $failure 0]: [lindex $failure 1]"
  }
  if {[llength $failures]} { fail {*}[lindex $failures end] }
  puts "top_views: PASS table: [llength $rows] rows, every budget met and no view optimistic by more than $optimism_limit ps"
  exit 0
}

# SESSIONS
set corner $::env(CORNER)
if {$corner ni $corners} { fail inputs "unknown corner $corner" }
source flow/common.tcl
set library_corner [dict get {SS slow FF fast} $corner]
set ::env(SIGNOFF_MODE) func

proc group_slacks {} {
  global port_groups checks
  set lines {}
  foreach {group ends} $port_groups {
    lassign $ends side patterns
    set ports [get_ports $patterns]
    if {![llength $ports]} { fail ports "no port matches $patterns" }
    foreach {check min_max} $checks {
      set slack none
      foreach path [find_timing_paths -$side $ports -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} { set slack $path_slack }
      }
      if {$slack ne "none"} { set slack [format %.1f $slack] }
      lappend lines "$group $check $slack"
    }
  }
  return $lines
}

proc write_slacks {name} {
  global results_dir corner
  set lines [group_slacks]
  file mkdir $results_dir
  set handle [open $results_dir/${name}_$corner.txt w]
  puts $handle [join [concat $lines end] "\n"]
  close $handle
  foreach line $lines { puts "top_views: $name $corner: $line" }
}

# VIEW
# The block as chip integration sees it: the kit's tech LEF, the block's abstract and one Liberty
# view, under a wrapper that only instantiates it. The block's own SDC then gives the port budgets
# at the wrapper's ports, which carry the block's port names. Clocks stay ideal. The view's clock
# tree path is the mean register arrival, so the ideal edge stands where the SDC counts from.
if {$part eq "view"} {
  set views $::env(TOP_VIEWS_DIR)
  set lef $views/pcl_top.lef
  set lib $views/pcl_top_$corner.lib
  foreach file [list $lef $lib] {
    if {![file readable $file]} { fail inputs "$file is missing" }
  }
  read_lef $tech_lef
  read_lef $lef
  set master [[ord::get_db] findMaster pcl_top]
  if {$master eq "NULL"} { fail inputs "$lef defines no pcl_top" }

  # The kit's cells give the SDC its driving cell, as the chip's own cells would.
  foreach cell_lef $cell_lefs { read_lef $cell_lef }
  foreach cell_lib [corner_libs $library_corner] { read_liberty $cell_lib }
  read_liberty $lib

  # WRAPPER
  set buses {}
  set scalars {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      lappend scalars [list [$mterm getName] $direction]
    }
  }
  set declarations {}
  set connections {}
  foreach {bus bits} $buses {
    lappend declarations "  [dict get $directions $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  foreach scalar $scalars {
    lassign $scalar name direction
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
  }
  set names [concat [dict keys $buses] [lmap scalar $scalars {lindex $scalar 0}]]
  set wrapper $results_dir/wrapper_$corner.v
  file mkdir $results_dir
  set handle [open $wrapper w]
  puts $handle "module pcl_top_wrapper ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  pcl_top u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design pcl_top_wrapper
  set cell [get_cells u_block]
  if {[get_property $cell liberty_cell] eq "NULL" || [get_name [get_property $cell liberty_cell]] ne "pcl_top"} {
    fail link "u_block has no Liberty view pcl_top"
  }

  set ::clock_tree_built 0
  read_sdc constraints/pcl_top.sdc
  if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
    puts "top_views: spoiled by $::env(SPOIL)"
    source $::env(SPOIL)
  }
  write_slacks view
  exit 0
}

# FLAT
# The top's netlist with the lanes' own, both SPEFs and the top's SDC, loaded as the flat timing
# check loads them.
if {$part eq "flat"} {
  set top_netlist $::env(TOP_NETLIST)
  set lane_netlist $::env(LANE_NETLIST)
  set top_spef $::env(TOP_SPEF)
  set lane_spef $::env(LANE_SPEF)
  foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef] {
    if {![file readable $file]} { fail inputs "$file is missing" }
  }
  foreach lib [concat [corner_libs $library_corner] [macro_libs $sram_masters]] {
    read_liberty $lib
  }
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design pcl_top
  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} { fail link "$lane has no cells after the link" }
  }
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/pcl_top.sdc
  # The lane SRAMs have only a typical view and take the lane SDC's 10% derate.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
  write_slacks flat
  exit 0
}

fail inputs "unknown part $part"
