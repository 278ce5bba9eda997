# apb_outputs: every arc of the view from pclk disabled, so that the APB ports have no timed path.
set_disable_timing -from pclk [get_cells u_block]
