set out $::env(OUT)
set view $::env(VIEW)
source flow/common.tcl
source flow/top/setup.tcl

# DESIGN
# The top's routed netlist with the lanes as their timing views. Only the port nets matter here,
# and they end on the top's own input buffers.
set corner [lindex [dict keys [dict filter $corner_tags value $view]] 0]
foreach lib [concat [corner_libs $corner] [macro_libs $macros] [block_libs $corner]] {
  read_liberty $lib
}
read_verilog $out/final.v
link_design $design
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $sdc

# PORT SLEWS
# The slew that the SDC's driving cell gives at each data input, rising and falling, at both
# delay corners. The timing view is characterized at these slews.
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set slews {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  set values {}
  foreach key {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    set slew [get_property $port $key]
    if {![string is double -strict $slew] || $slew <= 0} {
      error "top_input_slews: $name has no $key ($slew)"
    }
    lappend values [format %.2f $slew]
  }
  lappend slews [list $name {*}$values]
}
if {![llength $slews]} { error "top_input_slews: no data inputs" }

set handle [open $out/abstract/input_slews_$view.txt w]
puts $handle [join $slews "\n"]
close $handle
set all [concat {*}[lmap row $slews {lrange $row 1 end}]]
puts [format "top_input_slews: %d data inputs at %s, slews %.1f to %.1f ps" \
  [llength $slews] $view [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
