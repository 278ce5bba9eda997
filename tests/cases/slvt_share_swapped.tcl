# share: every other logic cell of the lane swapped to its SLVT twin.
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set index 0
foreach inst [$lane_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regsub {_(R|L)$} $name _SL twin] || [incr index] % 2} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
