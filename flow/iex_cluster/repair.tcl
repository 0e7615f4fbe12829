# ROW NETS
# Paths into a tile's row inputs come from the neighbouring tile over a straight channel net
# and pass through the tiles' timing models, so the top has no cell on them to repair. Their
# endpoints come first in repair_timing's list, and it stops after a thousand endpoints that
# it cannot improve, before it reaches the top's own. The row inputs are therefore taken off
# their nets during the repair and put back afterwards, with placement parasitics estimated
# afresh each time. set_false_path on those pins changed no slack in a session with several
# scenes.
proc detach_row_inputs {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "iex_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] > 0
          || [llength [$net getITerms]] != 2} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "iex_tile"} {
        continue
      }
      $iterm disconnect
      lappend detached [list $iterm $net]
    }
  }
  return $detached
}

proc attach_row_inputs {detached} {
  foreach entry $detached {
    lassign $entry iterm net
    $iterm connect $net
  }
}

# TIMING REPAIR
# SLVT is free for the repair and held to its share of the top's cells afterwards. On global
# routes the row inputs stay on their nets, since an edit through odb leaves repair_timing
# unable to run on routed parasitics (EST-0104). It then walks through the failing row
# endpoints first, and reaches the top's own only while they are fewer than about a thousand.
proc repair_top_timing {args} {
  if {"routed" in $args} {
    estimate_parasitics -global_routing
    set detached {}
  } else {
    set detached [detach_row_inputs]
    puts "repair: [llength $detached] tile row inputs off their nets for the repair"
    estimate_parasitics -placement
  }
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
  if {"setup" in $args} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  }
  if {"hold" in $args} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
  limit_slvt $::env(SLVT_LIMIT)
  set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
  if {"routed" ni $args} {
    attach_row_inputs $detached
    estimate_parasitics -placement
  }
}
