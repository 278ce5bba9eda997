set level $::env(LEVEL)
set out $::env(OUT)
source flow/common.tcl
source flow/$level/setup.tcl
set_thread_count $threads

# FINAL DATABASE
# Slow and fast corners with the routed parasitics, as in the final stage, so that each port delay
# takes the same reference register at the mean clock arrival.
read_db $out/final.odb
read_views
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# PLAIN SDC
# One session a mode, because OpenSTA has no command that clears the constraints of an earlier
# read_sdc, and sdc.tcl keeps its record of referenced input delays for the whole session.
set ::clock_tree_built 1
# set_driving_cell stays in, because the block's own port figures assume a BUFx2 on every input.
read_sdc $sdc
write_sdc -no_timestamp $::env(SDC_OUT)
puts "handoff_sdc: $level $mode written to $::env(SDC_OUT)"
