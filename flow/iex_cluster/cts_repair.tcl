source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
source flow/iex_cluster/repair.tcl
source flow/iex_cluster/clock.tcl
read_db $::env(IN)

# Port budgets count from the mean clock arrival, which exists only now. The constraints are
# read once in a fresh session: read a second time in one session, the functional bound on
# rst_n was seen to apply in the shift mode as well.
set ::clock_tree_built 1
read_modes
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
estimate_parasitics -placement
report_clock_match $::env(REPORTS_DIR)/4_cts_clock.rpt

# TIMING REPAIR
repair_top_timing setup hold

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)

# REPORTS
estimate_parasitics -placement
report_clock_match $::env(REPORTS_DIR)/4_cts_clock_repaired.rpt
source flow/iex_cluster/report.tcl
