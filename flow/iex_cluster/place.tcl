source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
read_db $::env(IN)
read_modes

# PARASITICS
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]

# SCAN CHAINS
source flow/iex_cluster/stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer. buffer_ports passes over scan_en, which the functional
# scene holds constant, so its buffer is inserted by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name input_scan_en

# ELECTRICAL REPAIR
# repair_design passes over nets that a scene holds constant, and scan_en spans the whole row,
# so its case analysis is lifted for the repair and the constraints are read again after it.
estimate_parasitics -placement
foreach mode [lmap {mode sdc} $::env(STA_MODES) {set mode}] {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design
read_modes 1

# TIMING REPAIR
source flow/iex_cluster/repair.tcl
repair_top_timing setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# POWER GRID
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT)

# REPORTS
estimate_parasitics -placement
source flow/iex_cluster/report.tcl
