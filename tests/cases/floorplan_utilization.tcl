# utilization: the core at the floorplan cut to 90% of its height, as if the outline had been drawn too small.
set core [$floorplan_block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(0.9 * [$core dy])}]
$floorplan_block setCoreArea $smaller
