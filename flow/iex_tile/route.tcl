read_db $::env(IN)
set reports $::env(REPORTS_DIR)

# FILL
# Filler and decap cells go in before detailed routing, because the decaps' M1 would break
# spacing to wires that were routed without them. Taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations violations left"

write_db $::env(OUT)
