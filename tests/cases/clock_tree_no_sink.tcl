# sinks: every register and SRAM clock pin taken off its clock net.
foreach inst [[ord::get_db_block] getInsts] {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} { $pin disconnect }
  }
}
