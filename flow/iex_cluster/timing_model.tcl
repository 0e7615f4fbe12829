suppress_message STA 1212
set corner $::env(STA_CORNERS)
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/iex_tile_$corner.lib
read_liberty $::env(PAYLOAD_LIB)
read_db $::env(IN)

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
source flow/common/slvt.tcl
source flow/iex_cluster/clock.tcl
set ::env(STA_MODES) [list func $::env(SDC_FILE)]
if {[catch {report_clock_match $::env(REPORTS_DIR)/6_final_${corner}_clock.rpt} message]} {
  puts "clock: no report at $corner: $message"
}
source flow/iex_cluster/report.tcl

# TIMING MODEL
source flow/common/views.tcl
drop_port_loads $::env(SPEF)
write_timing_model -library_name iex_cluster_$corner -cell_name $::env(DESIGN) $::env(OUT)
rewrite_view $::env(OUT) [check_derate_deltas]
