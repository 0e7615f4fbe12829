source flow/common/libs.tcl
source flow/common/slvt.tcl
source flow/common/feedthrough.tcl
source flow/common/eco.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
# The stage is named by the database that it writes (5_2_eco, or 5_3_eco for the second pass).
set eco_stage [file rootname [file tail $::env(OUT)]]

# SCENES
# Repair sees what sign-off times: the functional and the shift constraints, each at every
# corner, on the extracted routes. The route stage timed the flow constraints at SS and FF
# only, and the routed tile of tile_route_c missed hold at TT on e_cmp into the one-cycle
# results. The port-budget procedure of the sign-off SDC library refuses a second input delay
# with a reference pin on one port, so its record starts afresh for each mode.
read_spef $::env(SPEF)
foreach {mode sdc} $::env(STA_MODES) {
  set_mode $mode
  foreach corner $::env(STA_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_$corner)
  }
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $sdc
}
set_mode [lindex $::env(STA_MODES) 0]
# Layer RC for the wires of new and changed nets, once every scene exists.
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set stage ${eco_stage}_before
source flow/common/timing_report.tcl

# With no repair named, the routed database goes on as it is: taking the fill out and putting
# it back made the router find 274 violations in a tile it had left clean.
set repairs $::env(ECO_REPAIRS)
if {[llength $repairs] > 0} {
  eco_begin
}

# REPAIRS
# ECO_REPAIRS names the repairs to run, of design (slew), setup and hold. The resizer has no
# parasitics of its own for the nets that it adds here and falls back to wire-load models, so
# slew is repaired by repair_design and then by sizing the drivers that the extracted timing
# still finds over the limit, and setup by sizing alone, which keeps each net and its
# extracted parasitics (flow/common/eco.tcl). Buffering and hold delay cells are judged without
# their wires: run tile_eco_a took setup at SS from -44.9 to -248.0 ps, and the first ECO of
# tile_route_e from -38.4 to -51.6 ps. TILE_ECO_REPAIRS in flow/iex_tile.mk picks the default.

# ELECTRICAL AND SETUP REPAIR
# Slew limits on the extracted routes (tile_route_c had 35 pins over the library's 320 ps at
# SS, on nets whose estimated wires had been shorter), then sizing and SLVT for the last setup
# misses of the one-cycle results (tile_route_c: -42.5 ps at SS, w_add_sign[17] to
# early_results[17]).
eco_design_and_setup $repairs

# HOLD REPAIR
# With the cells of the route stage's hold repair. The crossing nets stay untouched, as
# they were marked in placement, so padding goes on the branches behind their buffers.
# ECO_HOLD_STEPS names the steps: the resizer's hold repair and the padding along the failing
# paths (flow/common/eco.tcl), which checks each pin's setup slack at every scene first.
if {"hold" in $repairs} {
  set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]
  if {"resizer" in $::env(ECO_HOLD_STEPS)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  }
  if {"pad" in $::env(ECO_HOLD_STEPS)} {
    eco_hold_pad $::env(HOLD_PAD_CELLS) $::env(HOLD_PAD_MARGIN) $::env(HOLD_PAD_SETUP_FACTOR) \
      $::env(HOLD_PAD_SETUP_FLOOR) $::env(HOLD_PAD_ROUNDS) $::env(SPEF)
  }
  limit_slvt $::env(SLVT_LIMIT)
  set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
}

if {[llength $repairs] > 0} {
  eco_finish $eco_stage $reports $::env(FILL_CELLS) $::env(DROUTE_END_ITER)
}

# Written before extraction, which drops the router's patches.
write_db $::env(OUT)

# REPORTS
eco_extract [file rootname $::env(OUT)].spef
set stage $eco_stage
source flow/common/timing_report.tcl
report_feedthroughs [lindex [sta::scenes] 0]
