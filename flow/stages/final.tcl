set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads
open_stage 14_eco
set ::clock_tree_built 1
read_sdc $sdc

# HAND-OFF DATABASE
# Written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v

# PARASITICS
# The kit has one set of extraction rules, so the three corners share one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
# Port delays count from the mean clock arrival on the extracted clock nets, as sign-off reads them.
read_sdc $sdc

# ROUTED TIMING
# Slow and fast corners, propagated clocks, the SDC of the main mode.
set report $out/final_timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [format "final: mode %s, WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set handle [open $report a]
puts $handle $summary
close $handle
