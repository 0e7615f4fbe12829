# Held wrongly on purpose: tile 0's own shift byte, a propagate bit and a position bit at the
# wrong value
set_case_analysis 0 [get_pins {u_tile1/w_shift_lo[0]}]
set_case_analysis 0 [get_pins {u_tile0/w_look[0]}]
set_case_analysis 1 [get_pins {u_tile2/n_pos[0]}]
