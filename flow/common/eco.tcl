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
# where the list of repairs names it ("design", "setup"). Setup repair neither buffers nor
# clones: a new net has no extracted parasitics here, so the resizer would judge it without
# its wire (run tile_eco_a), whereas a resized cell keeps its nets' extracted parasitics.
proc eco_design_and_setup {repairs} {
  if {"design" in $repairs} {
    set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    eco_fix_slew 6
  }
  if {"setup" in $repairs} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $::env(TIMING_DONT_USE)]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning
    limit_slvt $::env(SLVT_LIMIT)
  }
}

# SLEW BY DRIVER SIZING
# repair_design judges nets by wire-load models here (EST-0027) and found 3 of the 56 pins
# that the extracted routes put over the slew limit on tile_route_d. Each driver of a net
# with a pin over the limit, as the timer reports it on the extracted parasitics, takes the
# next drive strength of its own cell and flavour, which keeps the net and its parasitics.
# Pins whose driver has no stronger size are listed.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

proc eco_stronger_cell {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix flavour]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${base}*_$flavour] {
    set name [get_name $cell]
    if {[regexp {^(.*x)([0-9]+)(f?)_} $name -> other other_drive] && $other eq $base
        && ($other_drive > $drive || ($other_drive == $drive && $suffix eq "" && [string match *f_* $name]))
        && $other_drive < $best_drive && ![string match *x1p* $name] && ![string match *xp* $name]} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

proc eco_fix_slew {rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [eco_slew_violators]
    puts "slew: round $round, [dict size $violators] pins over the limit"
    if {[dict size $violators] == 0} {
      return
    }
    set drivers [dict create]
    set stuck {}
    dict for {pin slack} $violators {
      set name [string map {\\ ""} $pin]
      set iterm [eco_iterm $name]
      if {$iterm eq "NULL"} {
        lappend stuck $name
        continue
      }
      set driver ""
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [$driver isDoNotTouch]} {
        lappend stuck $name
        continue
      }
      dict set drivers [$driver getName] $driver
    }
    set resized 0
    dict for {name driver} $drivers {
      set stronger [eco_stronger_cell [[$driver getMaster] getName]]
      if {$stronger eq ""} {
        lappend stuck $name
        continue
      }
      replace_cell [eco_sta_cell $driver] [lindex [get_lib_cells */$stronger] 0]
      incr resized
    }
    puts "slew: round $round, $resized drivers resized"
    if {$resized == 0} {
      break
    }
  }
  foreach name [lsort -unique $stuck] {
    puts "slew: left $name, no stronger driver"
  }
  puts "slew: [dict size [eco_slew_violators]] pins over the limit after sizing"
}

# The signal nets whose pins span a window around an instance, grown by a margin in microns:
# the wires that may cover the instance's pins. On the ECO of tile_route_j the router stopped
# three times on the scan enable pin of u_regfile.entries[745]_reg (DRT-1231), a net that the
# ECO had not touched, also after that net's own wire was destroyed: the wires routed around it
# in the first attempt left the pin no access point. Those nets are routed again with it.
proc eco_nets_near {inst margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set bounds {}
    foreach iterm [$net getITerms] {
      set b [[$iterm getInst] getBBox]
      if {$bounds eq ""} {
        set bounds [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      } else {
        lassign $bounds a c d e
        set bounds [list [expr {min($a, [$b xMin])}] [expr {min($c, [$b yMin])}] \
          [expr {max($d, [$b xMax])}] [expr {max($e, [$b yMax])}]]
      }
    }
    if {$bounds eq ""} {
      continue
    }
    lassign $bounds a c d e
    if {$a <= $x1 && $d >= $x0 && $c <= $y1 && $e >= $y0} {
      lappend nets $net
    }
  }
  return $nets
}

# Fill comes out, so that new cells find room, and global routing starts its incremental mode.
# The global router gets the layer adjustments of the level's global route stage, where there
# are any: without them the incremental route of run tile_eco_b stopped on congestion
# (GRT-0116) after 181 delay cells. Overflow left to the detailed router is reported, not
# refused, since only the nets that changed are routed again.
proc eco_begin {} {
  remove_fillers
  set ::eco_cells_before [eco_cell_state]
  set ::eco_pins_before [eco_net_pins]
  if {[info exists ::env(ROUTING_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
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
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt

  # As in the route stage, fill goes in before detailed routing, because the decaps' M1 would
  # break spacing to wires that were routed without them.
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # The router can stop with DRT-1231 on a pin of a net that the ECO did not touch. The nets
  # named in the message, and those around each pin named (eco_nets_near), lose their wires
  # as well, and the route is run again.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  # The error that the router raises carries only its number (DRT-1231), so the pins are read
  # from the router's messages, which are copied aside while it runs. Until the ECO of
  # tile_route_j they were looked for in the error alone, none was found, and the same route
  # was run again unchanged.
  # The clock trunks carry the tree's non-default rule (CTS_NDR_*: twice the spacing on every
  # layer, M1 and M2 included). Read back from the database, their routed stubs at the buffer
  # pins break that spacing to the rails, and the router cannot mend them: in the ECO of
  # tile_route_j's routed tile 585 of the 1187 violations after the first pass were metal
  # spacing on M1 and M2, and of the 634 left after 30 passes 291 were between a clock net and
  # a rail. The first pass alone on that ECO's database before routing, with the rule taken off
  # the nets that keep their wires, left 642 violations, 12 of them metal spacing on M1 and M2,
  # in 2 minutes against 8 (a diagnosis session, not committed). So a net that keeps its wires
  # loses its rule while the router runs and gets it back before the database is written;
  # the router checks its wires at the default spacing, which is the layer's own rule.
  set ::eco_ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ::eco_ndr_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [expr {[llength $::eco_ndr_nets] / 2}] routed nets keep their wires without their non-default rule while the router runs"
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
        -droute_end_iter $droute_end_iter} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set message [join [lsearch -all -inline [split $route_log "\n"] *DRT-1231*] " "]
    set blocked {}
    foreach word [split [regsub -all {[^A-Za-z0-9_.\[\]/$\\]+} $message " "] " "] {
      set word [string map {\\ ""} $word]
      if {$word eq ""} {
        continue
      }
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $word]]
      }
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [eco_iterm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
          set blocked [concat $blocked [eco_nets_near [$iterm getInst] 1.0]]
        }
      }
      if {$net ne "NULL"} {
        lappend blocked $net
      }
    }
    if {[llength $blocked] == 0} {
      error "eco: DRT-1231 names no net or pin that the database holds: $message"
    }
    puts "eco: DRT-1231, wires of [eco_destroy_wires $blocked] more nets destroyed"
  }

  # The router stopped with 28 violations after seven passes on the tile of tile_route_e, in
  # the crowded register file. The nets named in the report lose their wires and are routed
  # again, twice at most.
  for {set pass 1} {1} {incr pass} {
    set violations 0
    set nets {}
    if {[file exists $reports/${stage}_drc.rpt]} {
      set handle [open $reports/${stage}_drc.rpt]
      set text [read $handle]
      close $handle
      set violations [regexp -all -line {^\s*violation type:} $text]
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    puts "eco: $violations violations left"
    if {$violations == 0 || $pass > 2} {
      foreach {net rule} $::eco_ndr_nets {
        $net setNonDefaultRule $rule
      }
      return $violations
    }
    puts "eco: wires of [eco_destroy_wires [lsort -unique $nets]] nets in violations destroyed, routed again"
    detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $droute_end_iter
  }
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

# HOLD PADDING ALONG THE FAILING PATHS
# repair_timing -hold leaves endpoints that it cannot mend (RSZ-0064): on the routed tile of
# tile_route_d it inserted 181 cells and left the worst endpoint as it was. Here each endpoint
# still short of the margin at any scene gets a delay cell in front of the earliest load pin
# on its worst hold path whose setup slack can pay for it, so that padding near a port serves
# every endpoint behind it. The library's HB1xp67 to HB4xp67 take 1.9 to 2.0 times as long at
# SS as at FF, and the derates add 10%, so a pin qualifies with setup_floor plus setup_factor
# times the missing hold, setup slack being the worst over every scene. After the fastest cell goes in, the setup slack at its output must keep
# setup_floor, or the cell comes out again and the next pin along the path is tried: the
# fastest cell alone takes about 40 ps at SS, and in the first padding of tile_route_h's
# routed tile it took a crossing input with 20 ps of setup slack to -22.1 ps. Cells then go up
# the ladder until the pin holds the margin, or one rung back where setup would fall under the
# floor. Crossing nets and the clock network are left alone. Every endpoint left short after
# the last round is listed. The new nets have no extracted parasitics in this session; the
# cells sit beside their loads, so their wires are short.
# The input pins along a path, by name, taken at once: a path object does not outlive the
# next edit of the netlist.
proc eco_path_inputs {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      lappend names [string map {\\ ""} [get_full_name $pin]]
    }
  }
  return $names
}

proc eco_pin {name} {
  return [get_pins -quiet [string map {[ \[ ] \]} $name]]
}

# The worst slack at a pin over every scene (max for setup, min for hold), or "" where no scene
# checks it.
proc eco_pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) >= 1e20} {
    return ""
  }
  return $slack
}

proc eco_setup_slack {pin} {
  return [eco_pin_slack $pin max]
}

# The database keeps the brackets of an instance name escaped (early_results\[2\]_reg), where
# the timer's names have them plain; a name that the database does not find plain is looked up
# with the instance's brackets escaped. Without this the padding and the slew sizing of
# tile_route_h's ECO passed over every flip-flop and every cell of the lanes.
proc eco_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set split [string last / $name]
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
    set iterm [$block findITerm $inst[string range $name $split end]]
  }
  return $iterm
}

# The timer's cell for a database instance.
proc eco_sta_cell {inst} {
  return [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]]]
}

proc eco_output {cell_name} {
  return [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
}

proc eco_ps {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# Splitting a net drops its extracted parasitics in this session, so after a delay cell goes in,
# every path through the rest of that net reads its wire as gone: in the first run of this
# padding on tile_route_h's routed tile, a pin read 34.4 ps of setup slack that the extracted
# routes put at 15.6 ps, and its cell took the early results to -16.4 ps at SS. Each round
# therefore starts from the extracted routes read afresh, which keep the wire of each split net
# (the delay cells' own short nets stay without parasitics), and first takes out every cell
# whose output has fallen under the floor; a pin whose cell came out is not padded again. The
# last round is followed by the same sweep.
proc eco_reread_spef {spef} {
  suppress_message STA 1651
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  unsuppress_message STA 1651
}

# A delay cell comes out by moving its loads back onto its input net. remove_buffers merges the
# two nets, and the incremental global route of the tile's second ECO in run signoff_clean_b
# stopped on such a merge (GRT-0013), because the surviving net lay in one gcell and so was
# not among the router's nets.
proc eco_withdraw_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc eco_pad_sweep {spef setup_floor} {
  eco_reread_spef $spef
  set swept 0
  dict for {bufname name} $::eco_pad_cells {
    set cell [get_cells -quiet $bufname]
    if {$cell eq ""} {
      continue
    }
    set after [eco_setup_slack [eco_output $bufname]]
    if {$after eq "" || $after < $setup_floor} {
      puts [format "hold pad: %s before %s taken out, setup %s ps on the extracted routes" $bufname $name \
        [eco_ps $after]]
      eco_withdraw_cell $bufname
      dict unset ::eco_pad_cells $bufname
      dict set ::eco_pad_banned $name 1
      incr swept
    }
  }
  set wns ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
  }
  puts "hold pad: $swept cells taken out, setup WNS [eco_ps $wns] ps"
  return $swept
}

proc eco_hold_pad {cells margin setup_factor setup_floor rounds spef} {
  set ::eco_pad_cells [dict create]
  set ::eco_pad_banned [dict create]
  set ladder {}
  foreach name $cells {
    lappend ladder [get_full_name [lindex [get_lib_cells */$name] 0]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set withdrawn 0
  for {set round 1} {$round <= $rounds} {incr round} {
    eco_pad_sweep $spef $setup_floor
    set unmended [dict create]
    # The worst hold path to each endpoint over all scenes.
    set worst [dict create]
    foreach scene [sta::scenes] {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
          dict set worst $end [list $slack [eco_path_inputs $path_end]]
        }
      }
    }
    puts "hold pad: round $round, [dict size $worst] endpoints under [format %.1f $margin] ps"
    if {[dict size $worst] == 0} {
      break
    }
    set padded_pins [dict create]
    set placed 0
    dict for {end entry} $worst {
      lassign $entry slack names
      set need [expr {$margin - $slack}]
      set want [expr {$setup_floor + $setup_factor * $need}]
      set done ""
      foreach name $names {
        if {[dict exists $padded_pins $name]} {
          set done skip
          break
        }
        if {[dict exists $::eco_pad_banned $name]} {
          continue
        }
        set iterm [eco_iterm $name]
        if {$iterm eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"
            || [[$iterm getInst] isDoNotTouch]} {
          continue
        }
        set target [eco_pin $name]
        if {$target eq ""} {
          continue
        }
        set setup [eco_setup_slack $target]
        if {$setup ne "" && $setup < $want} {
          continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        incr inserted
        insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $target \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold_$inserted -net_name eco_hold_${inserted}_net
        # The new cell is the driver of the load pin's net (the name given is a stem).
        set buffer ""
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set buffer [eco_sta_cell [$driver getInst]]
          }
        }
        if {$buffer eq ""} {
          error "hold pad: no delay cell in front of $name"
        }
        set bufname [get_full_name $buffer]
        set before $setup
        set after [eco_setup_slack [eco_output $bufname]]
        if {$after eq "" || $after < $setup_floor} {
          puts [format "hold pad: %s withdrawn, setup %s ps before and %s ps after the cell" $name \
            [eco_ps $before] [eco_ps $after]]
          eco_withdraw_cell $bufname
          incr withdrawn
          continue
        }
        dict set padded_pins $name 1
        dict set ::eco_pad_cells $bufname $name
        set rung 0
        while {$rung + 1 < [llength $ladder] && [eco_pin_slack [eco_pin $name] min] ne ""
               && [eco_pin_slack [eco_pin $name] min] < $margin} {
          replace_cell [get_cells $bufname] [lindex $ladder [expr {$rung + 1}]]
          set after [eco_setup_slack [eco_output $bufname]]
          if {$after eq "" || $after < $setup_floor} {
            replace_cell [get_cells $bufname] [lindex $ladder $rung]
            break
          }
          incr rung
        }
        puts [format "hold pad: %s padded by %s (rung %d): setup %s ps before, %s ps after; hold %s ps" $name \
          $bufname $rung [eco_ps $before] [eco_ps [eco_setup_slack [eco_output $bufname]]] \
          [eco_ps [eco_pin_slack [eco_pin $name] min]]]
        incr placed
        set done $name
        break
      }
      if {$done eq ""} {
        dict set unmended $end [format "%.1f ps, no load pin on the path keeps %.1f ps of setup slack with a delay cell" \
          $slack $setup_floor]
      }
    }
    puts "hold pad: round $round, $placed delay cells inserted"
    if {$placed == 0} {
      break
    }
  }
  set swept [eco_pad_sweep $spef $setup_floor]
  dict for {end reason} $unmended {
    puts "hold pad: left $end, $reason"
  }
  puts "hold pad: [dict size $::eco_pad_cells] delay cells kept, $swept taken out after the last round"
  puts "hold pad: $inserted delay cells tried, $withdrawn withdrawn for setup, [dict size $unmended] endpoints left"
}
