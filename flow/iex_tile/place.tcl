source flow/common/libs.tcl
read_db $::env(IN)
read_sdc $::env(SDC_FILE)
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair buffers stay LVT here, and SLVT is left to timing repair after the tree. The
# platform bars the *x1p* and *xp* cells.
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/common/stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set stage 4_place
source flow/common/timing_report.tcl

write_db $::env(OUT)
