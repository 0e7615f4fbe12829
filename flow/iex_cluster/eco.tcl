source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
source flow/common/eco.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set eco_stage [file rootname [file tail $::env(OUT)]]
set ::clock_tree_built 1

# PARASITICS
# Extraction drops the router's patches from the database, so the routed top is extracted in a
# session of its own ahead of this one. The kit has one set of extraction rules, so every
# scene takes the same SPEF. It is read before the constraints, so that the port budgets count
# from the extracted trees. Read a second time in the session, as the other stages do after
# the clock tree, they gave other budgets (shift mode -2146 ps of setup on rst_n).
read_spef $::env(SPEF)

# The inputs keep the constraints' driving cell, as sign-off times them. Without it the ECO of
# signoff_clean_e read 14 ps less delay from ldwb_valid[0] into u_tile7 than sign-off did, and
# left that path at -2.8 ps.
read_modes
set ::env(STAGE) ${eco_stage}_before
source flow/iex_cluster/report.tcl

# Layer RC for the wires of new and changed nets, once every scene exists.
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# LATE TILES' CLOCKS
# In the first pass, before any repair, the clock chains of the tiles that the tree stage makes
# late take the threshold-voltage flavour that suits the extracted routes
# (flow/iex_cluster/clock_retune.tcl).
if {[info exists ::env(ECO_CLOCK_RETUNE)] && $::env(ECO_CLOCK_RETUNE)
    && [llength $::env(TILE_CLOCK_OFFSETS)]} {
  source flow/iex_cluster/clock.tcl
  source flow/iex_cluster/clock_retune.tcl
  retune_tile_clocks $::env(TILE_CLOCK_OFFSETS) [lindex [sta::scenes] 0] \
    $reports/${eco_stage}_clock_retune.rpt
}

# With no repair named, the routed database goes on as it is.
set repairs $::env(ECO_REPAIRS)

# SLEW ON THE ROUTES OF AN ECO
# Hold repair judges the nets that it adds without their wires and puts each buffer at its
# driver. In cluster_route_f's ECO against tile_route_h's views three of them (BUFx2) drove
# loads about 130 um away: 363.7 ps of slew at SS against the library's 320 ps. Placement
# estimates of those nets read 107 ps, so they are judged on their routes instead: a second
# pass ("slew") reads the first pass's routed and extracted database, and each driver of a pin
# over the limit takes the next drive strength (flow/common/eco.tcl). With no pin over the
# limit the database goes on as it is.
#
# SETUP ON THE ROUTES OF AN ECO
# With ECO_ONLY_MISSED=1 (the third pass) each named repair runs only where the extracted
# routes of the pass before still miss it: slew with a pin over the limit, setup with a negative
# worst slack at any scene. Setup is then repaired by sizing and SLVT alone, which keep the
# wires whose extracted parasitics the repair judges by, to SETUP_MARGIN. The second pass judges
# the nets that its hold buffers add by wire-load models, so its routes can still miss setup.
if {[info exists ::env(ECO_ONLY_MISSED)] && $::env(ECO_ONLY_MISSED)} {
  set missed {}
  if {"slew" in $repairs} {
    set violators [dict size [eco_slew_violators]]
    puts "slew: $violators pins over the limit on the extracted routes"
    if {$violators > 0} {
      lappend missed slew
    }
  }
  if {"setup" in $repairs} {
    set worst_setup {}
    foreach scene [sta::scenes] {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
      if {$worst_setup eq "" || $slack < $worst_setup} {
        set worst_setup $slack
      }
    }
    puts [format "setup: worst slack %.1f ps on the extracted routes" $worst_setup]
    if {$worst_setup < 0} {
      lappend missed setup
    }
  }
  set repairs $missed
  puts "repairs of this pass: [expr {[llength $repairs] ? $repairs : {none}}]"
}
if {[llength $repairs] > 0} {
  eco_begin
}
if {"slew" in $repairs} {
  eco_fix_slew 6
  # The drivers that it sized have other pins than the global routes of their nets reach, and
  # setup repair, which estimates the nets it edits from their global routes, stopped on one of
  # them in signoff_clean_h and signoff_clean_h2 (RSZ-0074, a route to 1 of 2 pins, after six
  # sizings of place6897). Their nets are routed globally again first.
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
}

# ELECTRICAL AND SETUP REPAIR
# Slew by repair_design and driver sizing on the extracted routes, then sizing and SLVT on the top's own paths
# that still miss setup. ECO_REPAIRS names the repairs to run, as in the tile's ECO stage,
# whose notes say why neither buffers. The top runs hold repair as well, which took
# cluster_eco_a's FF hold from -15.0 to +4.3 ps.
eco_design_and_setup $repairs

# HOLD REPAIR
# The hold buffers come from the cells that the global-route repair allows, SLVT included.
# The setup margin keeps the repair off paths that are near their setup limit. The hold margin
# is ECO_HOLD_MARGIN: through the tile's views, cluster_route_f read +2.3 ps of hold at FF at
# res_data[172]_reg, where flat timing of both netlists read -8.4 ps; the view's clock to
# output of u_tile5/s_result[20] was 161.6 ps against 151.8 ps flat.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  limit_slvt $::env(SLVT_LIMIT)
}
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]

if {[llength $repairs] > 0} {
  eco_finish $eco_stage $reports $::env(FILL_CELLS) $::env(DROUTE_END_ITER)
}

# Written before extraction, which drops the router's patches.
write_db $::env(OUT)

# REPORTS
# The hold buffers leave the clock trees as they were, so the port budgets still hold.
eco_extract [file rootname $::env(OUT)].spef
set ::env(STAGE) $eco_stage
source flow/iex_cluster/report.tcl

# The insertion match is made on global-route estimates. On the extracted routes of
# cluster_route_b it had the top's clk registers 50 ps ahead of the tiles' registers at SS.
source flow/iex_cluster/clock.tcl
report_clock_match $reports/${eco_stage}_clock.rpt
