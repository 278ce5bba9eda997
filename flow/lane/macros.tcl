# SRAM COLUMNS
# SRAMs are found by master and by instance path (node or list wrapper and its field number). The west
# column is mirrored, so that both columns turn their M4 pins to the central logic column.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set path [string map {\\ ""} [$inst getName]]
  if {![regexp {(node|list)(\d)/} $path -> table field]} {
    error "macros: can't tell the field and table of $path"
  }
  if {[dict exists $srams "$field $table"]} {
    error "macros: two SRAMs for field $field $table"
  }
  dict set srams "$field $table" $inst
}
if {[dict size $srams] != 8} {
  error "macros: [dict size $srams] of 8 SRAMs found"
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

foreach {column x orientation} [list $west_column $core_left MY $east_column [expr {$core_right - $sram_width}] R0] {
  set y [expr {$core_top + $sram_gap}]
  foreach slot $column {
    set y [expr {$y - $sram_gap - $sram_height}]
    set inst [dict get $srams $slot]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# SRAM PIN CHANNELS
# Soft blockages in front of each column's pins keep global placement from packing the pin access;
# repair buffers may still go there.
set column_bottom [expr {round(($core_top - 4 * $sram_height - 3 * $sram_gap) * $dbu)}]
set column_top [expr {round($core_top * $dbu)}]
set channel [expr {round($sram_pin_channel * $dbu)}]
set west_edge [expr {round(($core_left + $sram_width) * $dbu)}]
set east_edge [expr {round(($core_right - $sram_width) * $dbu)}]
foreach {left right} [list $west_edge [expr {$west_edge + $channel}] [expr {$east_edge - $channel}] $east_edge] {
  set blockage [odb::dbBlockage_create $block $left $column_bottom $right $column_top]
  $blockage setSoft
}
