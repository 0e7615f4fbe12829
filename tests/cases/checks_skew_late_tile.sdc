source flow/sdc/iex_cluster.func.sdc

# Every cell of tile 5, its clock buffers included, four times as slow at late arrival.
set_timing_derate -late -cell_delay 4.0 [get_cells u_tile5/*]
