source flow/common/libs.tcl
source flow/common/slvt.tcl
source flow/common/feedthrough.tcl
source flow/common/hold_trim.tcl
read_db $::env(IN)
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# Global routing stops with an error if it cannot remove the overflow.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# The constraints are read once the routed parasitics are in, because the SDC measures the
# mean clock arrival as it is read.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_modes
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

# After a replace_cell from Tcl, repair_timing stops with EST-0104 (inconsistent parasitics
# state) until the parasitics are estimated from placement once and then from the routes.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
speed_up_failing_paths $::env(SLVT_LIMIT) $::env(SLVT_ROUNDS)
estimate_parasitics -placement
estimate_parasitics -global_routing
# Hold padding for the -80 ps minimum input delays uses RVT delay cells and buffers, which
# take far fewer cells than LVT buffers.
set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
unset_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
trim_hold_padding $::env(HOLD_TRIM_CELLS) $::env(HOLD_TRIM_MARGIN)
limit_slvt $::env(SLVT_LIMIT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set stage 5_1_grt
source flow/common/timing_report.tcl
report_feedthroughs [lindex [sta::scenes] 0]
write_db $::env(OUT)

# Detailed routing starts only from a global route with setup close to closure. A lower
# floor may be given on make's command line to land a routed database all the same.
if {$setup_wns < $::env(ROUTE_WNS_FLOOR)} {
  puts "global route: setup WNS [format %.1f $setup_wns] ps is below the floor of $::env(ROUTE_WNS_FLOOR) ps"
  file rename -force $::env(OUT) [file rootname $::env(OUT)]-below_floor.odb
  exit 1
}
