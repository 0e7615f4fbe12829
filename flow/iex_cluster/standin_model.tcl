source flow/common/libs.tcl
read_db $::env(IN)
set corner $::env(STA_CORNERS)

# PARASITICS
# The tile is not routed yet, so its wires are estimated from placement as in its own clock
# tree stage, and no SPEF is written.
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# CONSTRAINTS
# The views leave out the port drivers, which write_timing_model would count into every arc.
set iex_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# REPORTS
set stage 4_cts_$corner
source flow/common/timing_report.tcl
source flow/common/feedthrough.tcl
report_feedthroughs [lindex [sta::scenes] 0]
puts "clock: mean insertion at $corner [format %.1f [mean_clock_arrival clk]] ps"
source flow/common/clock_spread.tcl
report_clock_spread

# TIMING MODEL
write_timing_model -library_name iex_tile_$corner -cell_name $::env(DESIGN) $::env(OUT)
