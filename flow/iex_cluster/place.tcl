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
# so its case analysis is lifted for the repair and set again after it. Reading the SDC a second
# time in the session would let the functional bound on rst_n apply in the shift mode too.
estimate_parasitics -placement
set scan_modes {func 0 shift 1}
dict for {mode value} $scan_modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design
dict for {mode value} $scan_modes {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func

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
