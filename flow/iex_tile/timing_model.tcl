source flow/common/libs.tcl
read_db $::env(IN)

# The views leave out the port drivers, which write_timing_model would count into every arc.
set iex_views 1
read_sdc $::env(SDC_FILE)
source $::env(SETRC_TCL)
estimate_parasitics -placement

set corner $::env(STA_CORNERS)
write_timing_model -library_name iex_tile_$corner -cell_name $::env(DESIGN) $::env(OUT)
