set lane_odb [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/lane/final.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/top/final.odb"}]
set limit 28.0
set lane_copies 4

proc fail {item text} {
  puts "slvt_share: FAIL $item: $text"
  exit 1
}

foreach file [list $lane_odb $top_odb] {
  if {![file readable $file]} { fail inputs "$file is missing" }
}

# DATABASES
# The lane is read into the session's database, the top into a second one.
read_db $lane_odb
set lane_block [ord::get_db_block]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_odb
set top_block [[$top_db getChip] getBlock]
if {[$lane_block getName] ne "pcl_lane"} { fail inputs "$lane_odb holds [$lane_block getName], not pcl_lane" }
if {[$top_block getName] ne "pcl_top"} { fail inputs "$top_odb holds [$top_block getName], not pcl_top" }
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
  puts "slvt_share: spoiled by $::env(SPOIL)"
  source $::env(SPOIL)
}

# COUNT
# Standard cells with a function: macros, the lane blocks, taps, fill and decap are left out.
proc count {block} {
  set cells 0
  set slvt 0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "pcl_lane"} { incr lanes; continue }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  return [list $cells $slvt $lanes]
}

lassign [count $lane_block] lane_cells lane_slvt -
lassign [count $top_block] top_cells top_slvt placed_lanes
if {!$lane_cells || !$top_cells} { fail count "no standard cells found (lane $lane_cells, top $top_cells)" }
if {$placed_lanes != $lane_copies} { fail count "the top holds $placed_lanes lane copies, not $lane_copies" }

set cells [expr {$top_cells + $lane_copies * $lane_cells}]
set slvt [expr {$top_slvt + $lane_copies * $lane_slvt}]
set share [expr {100.0 * $slvt / $cells}]
set figures [format "%.1f%% SLVT flat (%d of %d instances), lane %.1f%% (%d of %d), top %.1f%% (%d of %d), limit %.0f%%" \
  $share $slvt $cells [expr {100.0 * $lane_slvt / $lane_cells}] $lane_slvt $lane_cells \
  [expr {100.0 * $top_slvt / $top_cells}] $top_slvt $top_cells $limit]
if {$share > $limit} { fail share $figures }
puts "slvt_share: PASS $figures"
