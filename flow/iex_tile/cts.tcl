source flow/common/libs.tcl
source flow/common/slvt.tcl
source flow/common/feedthrough.tcl
source flow/common/clock_spread.tcl
read_db $::env(IN)
read_modes
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets

# USEFUL SKEW FOR THE ONE-CYCLE RESULTS
# The early results capture the farthest hops of the row crossings (hop 5 of the add sign, hop 6
# of the shift amount) and launch the one-cycle loop towards the carry's departure. Their flops
# sit on the tree's free branch, which at SS reaches the registers about 23 ps before the
# gated branches of the register file, and so before the reference register from which the
# port budgets count: in run tile_route_g they missed setup by 26.4 ps at global route, while
# their own paths kept about 30 ps. Each leaf net that clocks them gets one buffer in front of
# their clock pins alone (SKEW_REGISTERS), which clocks them one buffer later than the registers
# beside them.
set skew_groups [dict create]
foreach pin [get_pins $::env(SKEW_REGISTERS)] {
  dict lappend skew_groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set skew_index 0
dict for {net pins} $skew_groups {
  insert_buffer -net $net -load_pins $pins -buffer_cell $::env(SKEW_BUFFER) \
    -buffer_name clock_skew_$skew_index -net_name clock_skew_${skew_index}_net
  incr skew_index
}
puts "clock: [llength [get_pins $::env(SKEW_REGISTERS)]] registers behind $skew_index skew buffers"
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now. The constraints are
# read again once the tree has parasitics, because the SDC measures the arrival as it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes 1

# CLOCK REPORT
set reports $::env(REPORTS_DIR)
set handle [open $reports/4_cts_clock.rpt w]
foreach scene [sta::scenes] {
  if {[catch {mean_clock_arrival clk $scene} insertion]} {
    puts "clock: no mean insertion at $scene: $insertion"
    continue
  }
  puts "clock: mean insertion at $scene [format %.1f $insertion] ps"
  puts $handle "mean insertion at $scene [format %.1f $insertion] ps"
}
close $handle
report_clock_skew -setup >> $reports/4_cts_clock.rpt
report_clock_skew -hold >> $reports/4_cts_clock.rpt
report_clock_spread
report_cts

# TIMING REPAIR
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
speed_up_failing_paths $::env(SLVT_LIMIT) $::env(SLVT_ROUNDS)
estimate_parasitics -placement
# Hold padding for the -80 ps minimum input delays uses RVT delay cells and buffers, which
# take far fewer cells than LVT buffers.
set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
unset_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
limit_slvt $::env(SLVT_LIMIT)

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set stage 4_cts
source flow/common/timing_report.tcl
report_feedthroughs [lindex [sta::scenes] 0]

write_db $::env(OUT)
