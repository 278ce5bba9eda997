# ISOLATION CLAMPS
# Each clamp of lanes 2 and 3 is put in the rows just under its lane, below the lane pin that it
# clamps; detailed placement then legalizes it there.
set block [ord::get_db_block]
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
foreach index {2 3} {
  set lane [$block findInst u_lane$index]
  set lane_bottom [[$lane getBBox] yMin]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "u_clamp$index/*" [$inst getName]]} continue
    set x ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $lane} { set x [lindex [$other getAvgXY] 1] }
      }
    }
    if {$x eq ""} {
      set x [expr {([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$lane_bottom - 2 * $row_height_dbu}]
    incr moved
  }
  if {!$moved} { error "place: no clamps of lane $index" }
  puts "place: $moved clamps of lane $index under its pins"
}

# TEST MODE BUFFER
# buffer_ports skips test_mode, which the flow's SDC holds at 0, and the port alone then drove the
# clamps of both far lanes with 1.42 ns of slew. It gets a buffer beside its pin, and the net is
# left free here so that repair_design buffers it across the strip. Its paths are not timed in the
# flow, as for scan_en.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set dbu [$block getDbUnitsPerMicron]
set test_box [[$block findBTerm test_mode] getBBox]
set test_x [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}]
set test_y [expr {([[$block getCoreArea] yMin] + $row_height_dbu) / double($dbu)}]
insert_buffer -buffer_cell $buffer_cell -net test_mode -location [list $test_x $test_y] -buffer_name test_mode_input
