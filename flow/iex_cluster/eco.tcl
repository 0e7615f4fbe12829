source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set eco_stage [file rootname [file tail $::env(OUT)]]
set ::clock_tree_built 1
set iex_views 1

# PARASITICS
# Extraction drops the router's patches from the database, so the routed top is extracted in a
# session of its own ahead of this one. The kit has one set of extraction rules, so every
# scene takes the same SPEF. It is read before the constraints, so that the port budgets count
# from the extracted trees. Read a second time in the session, as the other stages do after
# the clock tree, they gave other budgets (shift mode -2146 ps of setup on rst_n).
read_spef $::env(SPEF)
read_modes
set ::env(STAGE) ${eco_stage}_before
source flow/iex_cluster/report.tcl

# SNAPSHOT
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]
global_route -start_incremental

# HOLD REPAIR
# The hold buffers come from the cells that the global-route repair allows, SLVT included.
# The setup margin keeps the repair off paths that are near their setup limit.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
limit_slvt $::env(SLVT_LIMIT)
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells move and the
# routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# repair_timing already drops the wires of the nets that it edits (126 of 126 in
# cluster_eco_a). Nets of cells that moved or changed master lose theirs here.
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {$now eq [dict get $cells_before $name]} {
    continue
  } elseif {[lindex $now 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name [$block findNet $name]
  }
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

set destroyed [destroy_wires [dict values $changed]]
puts "eco: $added cells added, $resized resized, [dict size $changed] nets changed, $destroyed of them still wired"
global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt

# FILL
# As in the route stage, fill goes in before detailed routing, because the decaps' M1 would
# break spacing to wires that were routed without them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch. The nets
# named in the message lose their wires as well, and the route is run again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/${eco_stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $::env(DROUTE_END_ITER)} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regsub -all {[^A-Za-z0-9_.\[\]/$\\]+} $message " "] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      lappend blocked $net
    }
  }
  puts "eco: DRT-1231, wires of [destroy_wires $blocked] more nets destroyed"
}

set violations 0
if {[file exists $reports/${eco_stage}_drc.rpt]} {
  set handle [open $reports/${eco_stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $violations violations left"

# Written before extraction, which drops the router's patches.
write_db $::env(OUT)

# REPORTS
# The hold buffers leave the clock trees as they were, so the port budgets still hold.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(OUT)].spef
foreach scene [sta::scenes] {
  read_spef -corner $scene [file rootname $::env(OUT)].spef
}
set ::env(STAGE) $eco_stage
source flow/iex_cluster/report.tcl

# The insertion match is made on global-route estimates. On the extracted routes of
# cluster_route_b it had the top's clk registers 50 ps ahead of the tiles' registers at SS.
source flow/iex_cluster/clock.tcl
report_clock_match $reports/${eco_stage}_clock.rpt
