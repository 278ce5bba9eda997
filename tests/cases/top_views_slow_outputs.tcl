# match_outputs: every delay arc of the view made three times slower, so that the match outputs miss their budget.
set_timing_derate -early 3 -cell_delay [get_cells u_block]
set_timing_derate -late 3 -cell_delay [get_cells u_block]
