# match_outputs: every delay arc of the view made 20% faster, so that the match outputs leave early.
set_timing_derate -early 0.8 -cell_delay [get_cells u_block]
set_timing_derate -late 0.8 -cell_delay [get_cells u_block]
