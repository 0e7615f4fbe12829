foreach lib [concat $::env(LIBS_$::env(STA_CORNERS)) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN)

# NETLIST
write_verilog $::env(OUT_NETLIST)

# ESTIMATED PARASITICS
# The flow's own layer RC stands in for extraction until the level is routed.
source $::env(SETRC_TCL)
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
