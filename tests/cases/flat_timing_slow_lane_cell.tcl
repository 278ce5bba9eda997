# slack: the last gate of one register-to-register path inside lane 3 made 50 times slower.
set path [lindex [find_timing_paths -path_delay max -to [get_pins u_lane3/*/D]] 0]
set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
foreach point [lreverse [get_property $path points]] {
  set pin [get_property $point pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] ne "output" || [get_full_name $cell] eq $start} continue
  set_timing_derate -late 50 -cell_delay $cell
  break
}
