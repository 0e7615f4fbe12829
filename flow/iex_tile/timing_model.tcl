source flow/common/libs.tcl
read_db $::env(IN)
set corner $::env(STA_CORNERS)

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF differs only in its name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The views leave out the port drivers, which write_timing_model would count into every arc.
# The SDC is read after the SPEF, so that its port budgets count from the extracted tree.
set iex_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# REPORTS
set stage 6_final_$corner
source flow/common/timing_report.tcl
source flow/common/feedthrough.tcl
report_feedthroughs [lindex [sta::scenes] 0]
puts "clock: mean insertion at $corner [format %.1f [mean_clock_arrival clk]] ps"
source flow/common/clock_spread.tcl
report_clock_spread

# TIMING MODEL
write_timing_model -library_name iex_tile_$corner -cell_name $::env(DESIGN) $::env(OUT)
