source flow/common/libs.tcl
source flow/common/slvt.tcl
source flow/common/feedthrough.tcl
read_db $::env(IN)
read_modes
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}

# TIMING REPAIR
# SLVT is free for Vt swaps and held to its share of the cells.
set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
estimate_parasitics -placement
speed_up_failing_paths $::env(SLVT_LIMIT) $::env(SLVT_ROUNDS)
limit_slvt $::env(SLVT_LIMIT)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set stage 4_place
source flow/common/timing_report.tcl
report_feedthroughs [lindex [sta::scenes] 0]

write_db $::env(OUT)
