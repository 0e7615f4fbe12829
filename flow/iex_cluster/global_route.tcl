source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
source flow/iex_cluster/repair.tcl
source flow/iex_cluster/clock.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_modes
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# Global routing stops with an error if it cannot remove the overflow, unless ALLOW_CONGESTION
# is given on make's command line to land a routed database all the same.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
# The stock router assigned the nets that cross the tile row to M3 and M5, which the tiles
# block, instead of M7 over them, and ended with 20,000 gcells of overflow there. CUGR routes
# in three dimensions and takes M7 over the tiles.
set congestion [expr {$::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -use_cugr -congestion_iterations $::env(CONGESTION_ITERATIONS) {*}$congestion \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/5_1_grt_congestion_design.rpt

# Taking the tiles' row inputs off their nets for the repair would leave the routed parasitics
# inconsistent (EST-0104), so timing repair works on placement estimates.
global_route -start_incremental
estimate_parasitics -placement
repair_top_timing setup hold
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
global_connect
check_placement -verbose

write_db $::env(OUT)

# REPORTS
estimate_parasitics -global_routing
report_clock_match $reports/5_1_grt_clock.rpt
source flow/iex_cluster/report.tcl

# Detailed routing starts only from a global route whose own paths are close to closure. The
# paths between tiles, which run through the tiles' views, are judged at the tile. A lower
# floor may be given on make's command line to land a routed database all the same.
set top_wns $::top_setup_wns([lindex [sta::scenes] 0])
puts "global route: setup WNS of the top's own paths [format %.1f $top_wns] ps"
if {$top_wns < $::env(ROUTE_WNS_FLOOR)} {
  puts "global route: setup WNS is below the floor of $::env(ROUTE_WNS_FLOOR) ps"
  file rename -force $::env(OUT) [file rootname $::env(OUT)]-below_floor.odb
  exit 1
}
