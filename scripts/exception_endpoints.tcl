set results_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/exception_endpoints"}]
set all_modes {func func_iso shift mbist}

proc fail {item text} {
  global run
  puts "exception_endpoints: FAIL $run: $item: $text"
  exit 1
}

# TABLE
# With TABLE set, no design is read: the results of every level and mode are joined into the rows of
# the specification's exception table, and any session that is missing or failed fails the table.
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set run table
  set rows [dict create]
  set failed {}
  foreach level {lane top} {
    foreach mode $all_modes {
      set path $results_dir/${level}_$mode.tsv
      if {![file readable $path]} { fail inputs "no result for $level $mode ($path)" }
      set handle [open $path]
      set lines [split [string trim [read $handle]] "\n"]
      close $handle
      if {[lindex $lines end] ne "end PASS" && [lindex $lines end] ne "end FAIL"} {
        fail inputs "$path has no verdict"
      }
      if {[lindex $lines end] eq "end FAIL"} { lappend failed "$level $mode" }
      foreach line [lrange $lines 0 end-1] {
        lassign [split $line "\t"] kind location command reason count classes
        if {$kind ne "exception"} { fail inputs "unexpected line in $path: $line" }
        dict set rows $location command $command
        dict set rows $location reason $reason
        dict set rows $location $mode $count
      }
    }
  }

  # One row for each exception, in the order of the file and line
  set table {}
  lappend table ".. list-table::" "   :header-rows: 1" "   :widths: 36 40 6 6 6 6" ""
  lappend table "   * - exception" "     - reason"
  foreach mode $all_modes { lappend table "     - $mode" }
  set locations [lsort -command {apply {{a b} {
    lassign [split $a :] file_a line_a
    lassign [split $b :] file_b line_b
    if {$file_a ne $file_b} { return [string compare $file_a $file_b] }
    return [expr {$line_a - $line_b}]
  }}} [dict keys $rows]]
  foreach location $locations {
    set row [dict get $rows $location]
    lappend table "   * - ``[dict get $row command]`` ($location)" "     - [dict get $row reason]"
    foreach mode $all_modes {
      lappend table "     - [expr {[dict exists $row $mode] ? [dict get $row $mode] : {--}}]"
    }
  }
  set handle [open $::env(TABLE) w]
  puts $handle [join $table "\n"]
  close $handle
  puts [join $table "\n"]
  if {[llength $failed]} { fail sessions "[join $failed {, }] failed" }
  puts "exception_endpoints: PASS table: [llength $locations] exceptions, 2 levels, [llength $all_modes] modes"
  exit 0
}

# SESSION
set level $::env(LEVEL)
set odb $::env(ODB)
set spef $::env(SPEF)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set run "$level $mode"
if {$level ni {lane top}} { fail inputs "unknown level $level" }
if {$mode ni $all_modes} { fail inputs "unknown mode $mode" }
source flow/common.tcl
source flow/$level/setup.tcl
foreach file [concat $odb $spef [block_libs slow]] {
  if {![file readable $file]} { fail inputs "$file is missing" }
}

read_db $odb
read_views slow
read_spef $spef

# RECORDED CONSTRAINTS
# Every exception command is wrapped before the SDC is read, so that the list is the one executed in
# this mode. Each call keeps its file and line: read_sdc evaluates one top-level command at a time,
# and a call inside an if or foreach body gives its line within that command.
set handled {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}
set unhandled {set_disable_timing set_clock_groups set_clock_sense set_sense set_data_check create_generated_clock}
set exceptions {}

set source_paths [dict create]
set command_starts [dict create]

# First line of each top-level command of a file, by its last line, split as read_sdc splits it
proc command_starts {path} {
  set starts [dict create]
  set handle [open $path]
  set number 0
  set command ""
  foreach line [split [read $handle] "\n"] {
    incr number
    if {$command eq ""} { set first $number }
    append command $line "\n"
    if {[string index $line end] ne "\\" && [info complete $command]} {
      dict set starts $number $first
      set command ""
    }
  }
  close $handle
  return $starts
}

proc call_location {} {
  set caller [info frame [expr {[info frame] - 2}]]
  for {set depth [expr {[info frame] - 2}]} {$depth >= 1} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      dict set ::source_paths [file tail [dict get $frame file]] [dict get $frame file]
      return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
  }
  if {![info exists ::sta::include_line]} { return "" }
  set path [info script]
  if {![dict exists $::command_starts $path]} {
    dict set ::command_starts $path [command_starts $path]
    dict set ::source_paths [file tail $path] $path
  }
  set starts [dict get $::command_starts $path]
  if {![dict exists $starts $::sta::include_line]} { return "" }
  set first [dict get $starts $::sta::include_line]
  set offset [expr {[dict get $caller type] eq "eval" ? [dict get $caller line] - 1 : 0}]
  return "[file tail $path]:[expr {$first + $offset}]"
}

foreach command [concat $handled $unhandled] {
  rename $command recorded_$command
  proc $command {args} [format {
    set location [call_location]
    lappend ::exceptions [list %1$s $args $location]
    uplevel 1 [linsert $args 0 recorded_%1$s]
  } $command]
}

set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
  puts "exception_endpoints: spoiled by $::env(SPOIL)"
  source $::env(SPOIL)
}
foreach command [concat $handled $unhandled] {
  rename $command {}
  rename recorded_$command $command
}

# PARSING
# Path exceptions are split into their path options, which later select the same paths with the
# exception removed. An option that is not understood stops the check.
set path_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
foreach exception $exceptions {
  lassign $exception command arguments location
  if {$location eq ""} { fail parse "$command $arguments has no file and line" }
  if {$command in $unhandled} { fail parse "$command at $location is not handled by this check" }
}

proc parse_path_exception {command arguments location} {
  global path_keys
  set options {}
  set flags {}
  set value_taken [expr {$command ni {set_false_path}}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $path_keys} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold -rise -fall}} {
      lappend flags $word
    } elseif {$word in {-ignore_clock_latency -reset_path -start -end}} {
    } elseif {$word eq "-comment"} {
      incr index
    } elseif {$value_taken && [string is double -strict $word]} {
      set value_taken 0
    } else {
      fail parse "$command at $location: '$word' is not understood"
    }
  }
  if {![llength $options]} { fail parse "$command at $location has no -from, -through or -to" }

  # Setup for a maximum delay or a setup-only exception, hold for a minimum delay or a hold-only one
  switch $command {
    set_max_delay { set checks max }
    set_min_delay { set checks min }
    set_multicycle_path { set checks [expr {"-hold" in $flags ? "min" : "max"}] }
    default {
      set checks {max min}
      if {"-setup" in $flags && "-hold" ni $flags} { set checks max }
      if {"-hold" in $flags && "-setup" ni $flags} { set checks min }
    }
  }
  return [list $options $flags $checks]
}

# REMOVAL
# Every path exception is removed, and no other may then remain in the constraints as written.
set path_exceptions {}
set cases {}
foreach exception $exceptions {
  lassign $exception command arguments location
  if {$command eq "set_case_analysis"} {
    lappend cases $exception
    continue
  }
  lassign [parse_path_exception $command $arguments $location] options flags checks
  set unset_flags {}
  foreach flag $flags {
    if {$flag in {-setup -hold}} { lappend unset_flags $flag }
  }
  if {$command eq "set_max_delay"} { set unset_flags -setup }
  if {$command eq "set_min_delay"} { set unset_flags -hold }
  unset_path_exceptions {*}$unset_flags {*}$options
  lappend path_exceptions [list $command $location $options $checks]
}
file mkdir $results_dir
set written $results_dir/${level}_$mode.sdc
write_sdc $written
set handle [open $written]
set remaining [regexp -all -line {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} [read $handle]]
close $handle
if {$remaining} { fail parse "$remaining path exceptions are left after removing the [llength $path_exceptions] recorded" }

# SYNCHRONISERS
# Instance paths of the two synchroniser wrappers, found from the design's RTL hierarchy.
proc rtl_instances {} {
  global design design_json
  set handle [open $design_json]
  set json [read $handle]
  close $handle
  set children [dict create]
  foreach file [regexp -all -inline {"[^"]+\.v"} $json] {
    set handle [open [string trim $file {"}]]
    set text [read $handle]
    close $handle
    # One module a file
    if {[regexp {\mmodule\s+(\w+)} $text -> module]} {
      dict set children $module [regexp -all -inline -line {^\s*(\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(} $text]
    }
  }
  set found {}
  set pending [list $design {}]
  while {[llength $pending]} {
    set pending [lassign $pending module prefix]
    if {![dict exists $children $module]} continue
    foreach {- child instance} [dict get $children $module] {
      lappend found $child $prefix$instance
      lappend pending $child $prefix$instance/
    }
  }
  return $found
}
set reset_synchronisers {}
set synchronisers {}
foreach {module path} [rtl_instances] {
  if {$module eq "pcl_reset_sync"} { lappend reset_synchronisers $path }
  if {$module eq "pcl_sync"} { lappend synchronisers $path }
}

# Second stages, each with the clock of its domain
set qualifiers {}
foreach path $synchronisers {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $path/stage2*]]
  if {[llength $cell] != 1} { fail synchronisers "$path/stage2 matches [llength $cell] cells" }
  lappend qualifiers $cell
}

# CLOCK GATES
# The enables of the clock gates in front of a register, found back through the tree's buffers.
proc gate_enables {cell} {
  set enables {}
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  for {set depth 0} {$depth < 64 && [llength $pin] == 1} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver_cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]
    if {[string match ICG* [get_property $driver_cell ref_name]]} {
      lappend enables {*}[get_pins -of_objects $driver_cell -filter "lib_pin_name == ENA"]
      set pin [get_pins -of_objects $driver_cell -filter "lib_pin_name == CLK"]
    } elseif {[llength $inputs] == 1} {
      set pin $inputs
    } else {
      break
    }
  }
  return $enables
}

# COVERED ENDPOINTS
# With the exceptions removed, each one's own options select its paths, one per endpoint, constrained
# or not. The clocks at both ends are those of the path that the exception would have taken.
proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "" : [get_property $clock full_name]}
}

set path_limit 1000000
set covered {}
foreach exception $path_exceptions {
  lassign $exception command location options checks
  set ends {}
  foreach check $checks {
    foreach path_end [find_timing_paths -path_delay $check {*}$options -unconstrained \
                        -group_path_count $path_limit -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      set name [get_full_name $endpoint]
      if {[dict exists $ends $name]} continue
      dict set ends $name [list $endpoint [get_property $path_end startpoint] \
        [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] $check]
    }
  }
  lappend covered [list $command $location $ends]
}

# QUALIFIED DATA
# Data held across the clocks must be sampled under a synchroniser of its own clock: a path from
# that second stage reaches its endpoint, or the enable of a clock gate of its register.
set qualified_pins [dict create]
set checked_pins {}
foreach exception $covered {
  foreach {name entry} [lindex $exception 2] {
    lassign $entry endpoint - start_clock end_clock
    if {$start_clock eq "" || $end_clock eq "" || $start_clock eq $end_clock} continue
    lappend checked_pins $endpoint {*}[gate_enables [get_cells -of_objects $endpoint]]
  }
}
if {[llength $checked_pins]} {
  foreach qualifier $qualifiers {
    foreach path_end [find_timing_paths -path_delay max -from $qualifier -to [lsort -unique $checked_pins] \
                        -unconstrained -group_path_count $path_limit -endpoint_path_count 1] {
      set clock [clock_name [get_property $path_end startpoint_clock]]
      dict lappend qualified_pins [get_full_name [get_property $path_end endpoint]] $clock
    }
  }
}

proc qualified {endpoint clock} {
  global qualified_pins
  foreach pin [concat $endpoint [gate_enables [get_cells -of_objects $endpoint]]] {
    set name [get_full_name $pin]
    if {[dict exists $qualified_pins $name] && $clock in [dict get $qualified_pins $name]} { return 1 }
  }
  return 0
}

# CLASSES
# reset synchroniser: an asynchronous input port at the first stage of a reset synchroniser
# synchroniser: the other clock at the first stage of a synchroniser
# held data: the other clock at a register or clock gate qualified as above
# idle scan input: the scan input of a flop whose scan enable is held at 0, which selects D
# scan: any other scan input, a lock-up latch or a scan output
# other: anything else
proc endpoint_class {endpoint startpoint start_clock end_clock} {
  global reset_synchronisers synchronisers
  set port [get_property $endpoint is_port]
  set cell [expr {$port ? "" : [get_full_name [get_cells -of_objects $endpoint]]}]
  set pin [expr {$port ? "" : [get_property $endpoint lib_pin_name]}]
  set from_port [get_property $startpoint is_port]
  foreach path $reset_synchronisers {
    if {[string match $path/stage1* $cell] && $pin eq "D" && $from_port} { return "reset synchroniser" }
  }
  if {$port && [string match scan_* [get_full_name $endpoint]]} { return scan }
  if {$pin eq "SI"} {
    set enable [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == SE"]
    if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} { return "idle scan input" }
  }
  if {$pin in {SI SE} || [string match scan_lockup* $cell]} { return scan }
  if {$start_clock eq "" || $end_clock eq "" || $start_clock eq $end_clock} { return other }
  foreach path $synchronisers {
    if {[string match $path/stage1* $cell] && $pin eq "D"} { return synchroniser }
  }
  if {!$port && $pin in {D ENA} && [qualified $endpoint $end_clock]} { return "held data" }
  return other
}

set allowed {{reset synchroniser} synchroniser {held data} {idle scan input}}
set report $results_dir/${level}_$mode.endpoints
set endpoints_file [open $report w]
set rows {}
set wrong {}
foreach exception $covered {
  lassign $exception command location ends
  set counts [dict create]
  foreach {name entry} $ends {
    lassign $entry endpoint startpoint start_clock end_clock check
    set class [endpoint_class $endpoint $startpoint $start_clock $end_clock]
    dict incr counts $class
    puts $endpoints_file "$location\t$command\t$check\t$class\t[get_full_name $startpoint]\t$start_clock\t$name\t$end_clock"
    if {$class ni $allowed} { lappend wrong "$location $class $name from [get_full_name $startpoint]" }
  }
  lappend rows [list $location $command [dict size $ends] $counts]
}

# CASE ANALYSIS
# A held pin is counted by the endpoints that it reaches once it is released. The value is set back
# before the next one is counted.
set case_rows [dict create]
foreach exception $cases {
  lassign $exception command arguments location
  set objects [lindex $arguments end]
  if {[llength $arguments] != 2 || [lindex $arguments 0] ni {0 1 zero one rise rising fall falling}
      || ![llength $objects]} {
    fail parse "set_case_analysis $arguments at $location is not a value and pins or ports"
  }
  unset_case_analysis $objects
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -through $objects -unconstrained \
                      -group_path_count $path_limit -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  set_case_analysis {*}$arguments
  foreach name $ends { puts $endpoints_file "$location\tset_case_analysis\tmax\tcase\t\t\t$name\t" }
  dict lappend case_rows $location {*}$ends
}
close $endpoints_file
foreach {location ends} $case_rows {
  lappend rows [list $location set_case_analysis [llength [lsort -unique $ends]] {}]
}

# REASONS
# The comment right above the command, else one at the end of its line, else the lead comment of
# its section (the block under the heading in capitals).
proc reason_of {location} {
  global source_paths
  lassign [split $location :] file line
  set handle [open [dict get $source_paths $file]]
  set lines [split [read $handle] "\n"]
  close $handle
  set index [expr {$line - 1}]
  set above {}
  for {set row [expr {$index - 1}]} {$row >= 0} {incr row -1} {
    set text [string trim [lindex $lines $row]]
    if {![string match #* $text] || [regexp {^#\s*[A-Z0-9 -]+$} $text]} break
    set above [linsert $above 0 [string trim [string range $text 1 end]]]
  }
  if {[llength $above]} { return [join $above " "] }
  if {[regexp {;\s*#\s*(.*)$} [lindex $lines $index] -> trailing]} { return $trailing }
  for {set row $index} {$row >= 0} {incr row -1} {
    if {[regexp {^\s*#\s*[A-Z0-9 -]+$} [lindex $lines $row]]} break
  }
  set lead {}
  for {incr row} {$row < $index} {incr row} {
    set text [string trim [lindex $lines $row]]
    if {![string match #* $text]} break
    lappend lead [string trim [string range $text 1 end]]
  }
  return [join $lead " "]
}

proc command_text {location} {
  global source_paths
  lassign [split $location :] file line
  set handle [open [dict get $source_paths $file]]
  set text [string trim [lindex [split [read $handle] "\n"] [expr {$line - 1}]]]
  close $handle
  regsub {\s*;\s*#.*$} $text {} text
  return $text
}

# RESULTS
set result [open $results_dir/${level}_$mode.tsv w]
set excepted 0
set unexplained {}
foreach row $rows {
  lassign $row location command count counts
  set reason [reason_of $location]
  if {$reason eq ""} { lappend unexplained $location }
  set classes [join [lmap {class number} $counts { expr {"$class $number"} }] ", "]
  puts "exception_endpoints: $level $mode $location $command: $count endpoints[expr {$classes eq "" ? "" : " ($classes)"}]"
  puts $result [join [list exception $location [command_text $location] $reason $count $classes] "\t"]
  if {$command ne "set_case_analysis"} { incr excepted $count }
}
if {[llength $wrong] || [llength $unexplained]} {
  puts $result "end FAIL"
  close $result
  if {![llength $wrong]} { fail reason "no comment gives a reason for [join $unexplained {, }]" }
  foreach line [lrange $wrong 0 19] { puts "  $line" }
  fail covered "[llength $wrong] endpoints are neither a reset synchroniser input nor a crossing between the clocks (first: [lindex $wrong 0]), see $report"
}
puts $result "end PASS"
close $result
puts "exception_endpoints: PASS $run: [llength $rows] exceptions, $excepted path exception endpoints, each a reset synchroniser input or a crossing between the clocks"
