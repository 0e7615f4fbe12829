# ECO ON A ROUTED DATABASE
# The steps that every level's ECO stage shares: a snapshot of cells and connections before
# repair, and after it legalization of the new and changed cells only, removal of the wires of
# every net that changed, incremental global routing, fill and detailed routing.

proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_net_pins {} {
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

proc eco_destroy_wires {nets} {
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

# Electrical repair, then setup repair by sizing and SLVT with SLVT held to its share, each
# where the list of repairs names it ("design", "setup").
proc eco_design_and_setup {repairs} {
  if {"design" in $repairs} {
    set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
    repair_design
  }
  if {"setup" in $repairs} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    limit_slvt $::env(SLVT_LIMIT)
  }
}

# Fill comes out, so that new cells find room, and global routing starts its incremental mode.
proc eco_begin {} {
  remove_fillers
  set ::eco_cells_before [eco_cell_state]
  set ::eco_pins_before [eco_net_pins]
  global_route -start_incremental
}

# Cells that kept their master are locked, so that only new and resized cells move and the
# routes of the rest stay valid. repair_timing drops the wires of the nets that it edits; nets
# of cells that moved or changed master lose theirs here.
proc eco_finish {stage reports fill_cells droute_end_iter} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::eco_cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::eco_cells_before $name]} {
      incr added
    } elseif {$now eq [dict get $::eco_cells_before $name]} {
      continue
    } elseif {[lindex $now 0] ne [lindex [dict get $::eco_cells_before $name] 0]} {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name pins} [eco_net_pins] {
    if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  set destroyed [eco_destroy_wires [dict values $changed]]
  puts "eco: $added cells added, $resized resized, [dict size $changed] nets changed, $destroyed of them still wired"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  # As in the route stage, fill goes in before detailed routing, because the decaps' M1 would
  # break spacing to wires that were routed without them.
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # The router can stop with DRT-1231 on a pin of a net that the ECO did not touch. The nets
  # named in the message lose their wires as well, and the route is run again.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
        -droute_end_iter $droute_end_iter} message]} {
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
    puts "eco: DRT-1231, wires of [eco_destroy_wires $blocked] more nets destroyed"
  }

  set violations 0
  if {[file exists $reports/${stage}_drc.rpt]} {
    set handle [open $reports/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: $violations violations left"
  return $violations
}

# The kit has one set of extraction rules, so every scene takes the same SPEF.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
