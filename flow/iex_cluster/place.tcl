source flow/common/libs.tcl
foreach corner $::env(STA_CORNERS) {
  read_liberty -corner $corner $::env(PAYLOAD_LIB)
  read_liberty -corner $corner $::env(TILE_VIEWS)/iex_tile_$corner.lib
}
read_db $::env(IN)
read_sdc $::env(SDC_FILE)

# PARASITICS
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(REPAIR_DONT_USE)

# PORT BUFFERS
# Every switching port gets a buffer. buffer_ports passes over scan_en, which the SDC holds
# constant, so its buffer is inserted by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name input_scan_en

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPAIR
# repair_design passes over nets that the SDC holds constant, and scan_en spans the whole
# row, so its case analysis is lifted for the repair and the SDC read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# POWER GRID
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT)

# REPORTS
estimate_parasitics -placement
source flow/iex_cluster/report.tcl
