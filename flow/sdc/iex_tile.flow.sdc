source flow/sdc/iex_tile.func.sdc

# SCAN ENABLE
# The flow times scan enable instead of holding it low, so that its tree is buffered and the
# shift paths get hold repair. It may take the whole cycle, so that its 1,700 loads never lead
# timing repair. Sign-off times the tree at the shift clock.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
