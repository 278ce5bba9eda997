# TIMING REPAIR ON EXTRACTED PARASITICS
# The global-route repair left hold misses of up to 27 ps and setup misses of 11 ps at sign-off,
# because its estimates of the long clock leaves and of the routed data nets were off by as much. The
# routed top is extracted and repair works from those parasitics at both corners. Extraction drops
# the router's patches from the wires it reads, so it runs in a session of its own on the routed
# database, and this session reads its SPEF.
set extract_script $out/logs/eco_extract.tcl
set handle [open $extract_script w]
puts $handle "set level $level"
puts $handle "set out $out"
puts $handle "source flow/common.tcl"
puts $handle "source flow/$level/setup.tcl"
puts $handle "set_thread_count $threads"
puts $handle "open_stage 13_route"
puts $handle "extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules"
puts $handle "write_spef $out/logs/eco_extracted.spef"
close $handle
exec openroad -exit -no_init -threads $threads $extract_script > $out/logs/eco_extract.log 2>@1

# Nets that repair adds or changes are estimated from placement; every other net keeps its
# extracted parasitics. The SDC is read again once they are in, so that its port delays count from
# the mean clock arrival on the extracted clock nets, as sign-off counts them.
set_dont_use $dont_use
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/logs/eco_extracted.spef
}
read_sdc $sdc
free_scan_enable
report_worst_slack -max
report_worst_slack -min

proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin 10
report_worst_slack -max
report_worst_slack -min

# CHANGED CELLS AND NETS
# A resized cell may move in legalization and its pins change shape, so its nets are routed again.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched_nets [$iterm getNet] }
  }
  incr resized
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend touched_nets $net
  }
}
puts "eco: $resized cells resized, [llength [lsort -unique $touched_nets]] nets to route again"
