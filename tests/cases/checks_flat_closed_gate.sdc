source flow/sdc/iex_cluster.func.sdc

# One operand clock gate of tile 3 held closed: its sixteen registers have no clock, and the
# paths that start at them are timed nowhere.
set_case_analysis 0 [get_pins {u_tile3/g_lane\[0\].u_lane.u_operand_gate.u_icg/ENA}]
