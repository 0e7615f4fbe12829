source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
source flow/iex_cluster/repair.tcl
source flow/iex_cluster/clock.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_modes
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
# The router kept the nets that cross the tile row off its top layer, M7, and put them on M3
# and M5, which the tiles block (20,000 gcells of overflow). Given the next layer up at no
# capacity, it uses M7 like any other layer, and no guide lands on the layer above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GUARD_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(GUARD_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(GUARD_ROUTING_LAYER) 1.0
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# Global routing stops with an error if it cannot remove the overflow, unless ALLOW_CONGESTION
# is given on make's command line to land a routed database all the same.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
# The tiles' clock trunk runs along the channel north of the tile row, and the router does not
# hold the nets of that tree, which the clock stage builds itself, to the clock layers: in run
# signoff_clean_a it put 101 um of the trunk from the tree's root to the east half of the row
# on M2, and tiles 4 to 7 were clocked 52 ps after tiles 0 to 3 (14.6 ps apart at the clock
# stage). Most of M2 and M3 in the channel is taken away, which leaves the cells there their
# pin access; the same global route then took the trunk on M4 and M6 with no overflow
# (runs/signoff_clean_a.rst).
set channel_south [tcl::mathfunc::max {*}[lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "iex_tile" ? [[$inst getBBox] yMax] : 0}}]]
set channel_south [expr {double($channel_south) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core [[ord::get_db_block] getCoreArea]
set core_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer {M2 M3} {
  set_global_routing_region_adjustment [list [expr {double([$core xMin]) / $core_dbu}] $channel_south \
    [expr {double([$core xMax]) / $core_dbu}] [expr {$channel_south + $::env(CHANNEL)}]] \
    -layer $layer -adjustment $::env(CHANNEL_LOW_ADJUSTMENT)
}
# The layers are assigned by resistance. Assigned by via count, the router put long nets of the
# top on M2 and M4: the load write-back wire from the middle of the north edge to tile 0 took
# 141 um of M2 (300 ps of slew at the tile), and the tile tree's trunk ran on M4 east of its
# root and on M6 west of it, 34 ps apart (signoff_clean_b). Assigned by resistance, both went to
# M6 and M7 (runs/cluster_grt_ra.rst).
set congestion [expr {$::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) {*}$congestion \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose -resistance_aware

# REPAIR ON ROUTED PARASITICS
# Extracted after detailed routing, the long nets' slews came out up to 30% over their
# estimate on the global routes, and 107 pins broke the 320 ps limit at SS. Electrical repair
# keeps that margin.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/5_1_grt_congestion_design.rpt

# INSERTION MATCH ON ROUTED PARASITICS
# The register trees came out about 60 ps slower on their routes than on the M5 estimate,
# against the tiles' tree, and the top's paths into and out of the tiles failed setup and hold
# by as much. The delay buffers at the tree heads are matched again on the routes.
set block [ord::get_db_block]
set tile_level 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_tile_l(\d+)_0$} [$inst getName] -> level]} {
    set tile_level [expr {max($tile_level, $level)}]
  }
}
set roots [dict create tiles [$block findInst clock_tile_l${tile_level}_0] \
  north [$block findInst clock_tap_north] south [$block findInst clock_tap_south]]
set groups [dict create north [tree_registers [dict get $roots north]] south [tree_registers [dict get $roots south]]]
proc refresh_routes {} {
  detailed_placement
  global_route -end_incremental {*}$::congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
estimate_parasitics -global_routing
global_route -start_incremental
set added [match_insertion $roots $groups [lindex [sta::scenes] 0] refresh_routes 1]
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/5_1_grt_congestion_clock.rpt
puts "global route: $added delay buffers added on the routes"

# TIMING REPAIR ON ROUTED PARASITICS
repair_top_timing routed setup hold
global_route -start_incremental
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
