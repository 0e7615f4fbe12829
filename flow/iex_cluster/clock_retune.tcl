# LATE TILES' CLOCKS ON THE EXTRACTED ROUTES
# The clock tree stage makes the tiles of TILE_CLOCK_OFFSETS late on global-route estimates of
# the clock wires, in whole BUFx6f delay buffers, and on extracted routes the lateness comes out
# smaller (9 ps at SS for a target of 15 in signoff_clean_l). Here each late tile's clock chain,
# its delay buffers and leaf buffer, takes the threshold-voltage flavour that gives the largest
# worst setup slack over the tile-to-tile paths that the late tiles launch or capture: the
# top's repairs cannot reach them, while the paths between those tiles and the top's own cells
# are repaired after this step. A flavour swap keeps the cell's outline and pins, so no wire
# changes. Every combination of the tiles' levels is timed; one is taken only if the hold slack
# of all the late tiles' paths stays at or above the lesser of ECO_HOLD_MARGIN and its value as
# routed, and ties go to the fewest swaps.

# A tile's clock chain, from its head to the leaf buffer that drives the tile's clock pin.
proc retune_chain {tile} {
  set block [ord::get_db_block]
  set inst [$block findInst $tile]
  if {$inst eq "NULL"} {
    error "clock retune: no tile $tile"
  }
  set leaf [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set chain [list $leaf]
  set head $leaf
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_offset_* [[$driver getInst] getName]]} {
      break
    }
    set head [$driver getInst]
    set chain [linsert $chain 0 $head]
  }
  return $chain
}

# The master of a cell in another flavour: L, SL or R.
proc retune_master {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> stem]} {
    error "clock retune: [$inst getName] is a $name, which has no flavour suffix"
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    error "clock retune: no master $stem$flavour"
  }
  return $master
}

# Level k of a chain of n cells: k < 0 puts |k| cells in SL, k > 0 puts k cells in R, from the
# head on; 0 leaves all in L.
proc retune_apply {chain level} {
  set index 0
  foreach inst $chain {
    set flavour L
    if {$level < 0 && $index < -$level} {
      set flavour SL
    } elseif {$level > 0 && $index < $level} {
      set flavour R
    }
    set master [retune_master $inst $flavour]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    incr index
  }
}

# Worst slacks, in ps over every scene, of the paths that a tile launches or captures: setup of
# those from tile to tile, and hold of all.
proc retune_slacks {tile} {
  set inputs [get_pins -filter "direction == input" $tile/*]
  set clock [get_pins $tile/clk]
  set tile_clocks [get_pins u_tile*/clk]
  set tile_inputs [get_pins -filter "direction == input" u_tile*/*]
  set result {}
  foreach {delay ends} [list max [list -from $tile_clocks -to $inputs -from $clock -to $tile_inputs] \
      min [list -to $inputs {} {} -from $clock {} {}]] {
    set worst ""
    foreach {key pins other_key other_pins} $ends {
      set options [list $key $pins]
      if {$other_key ne ""} {
        lappend options $other_key $other_pins
      }
      foreach path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      error "clock retune: no timed path into or out of $tile ($delay)"
    }
    lappend result $worst
  }
  return $result
}

proc retune_tile_clocks {offsets scene report} {
  set tiles [dict keys $offsets]
  set chains [dict create]
  set levels [dict create]
  foreach tile $tiles {
    set chain [retune_chain $tile]
    foreach inst $chain {
      if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        error "clock retune: [$inst getName] of $tile is not in L as the tree stage left it"
      }
    }
    dict set chains $tile $chain
    set n [llength $chain]
    set range {}
    for {set k [expr {-$n}]} {$k <= $n} {incr k} {
      lappend range $k
    }
    dict set levels $tile $range
  }
  # Every combination of the tiles' levels.
  set combos {{}}
  foreach tile $tiles {
    set next {}
    foreach combo $combos {
      foreach k [dict get $levels $tile] {
        lappend next [concat $combo [list $k]]
      }
    }
    set combos $next
  }
  set handle [open $report w]
  puts $handle "# levels: per tile, -k puts k cells of its clock chain in SL, +k puts k in R, 0 all L"
  puts $handle "# chains: [join [lmap tile $tiles {format {%s: %s} $tile [join [lmap inst [dict get $chains $tile] {$inst getName}] { }]}] {; }]"
  set results [dict create]
  foreach combo $combos {
    foreach tile $tiles k $combo {
      retune_apply [dict get $chains $tile] $k
    }
    set setup ""
    set hold ""
    foreach tile $tiles {
      lassign [retune_slacks $tile] tile_setup tile_hold
      if {$setup eq "" || $tile_setup < $setup} {
        set setup $tile_setup
      }
      if {$hold eq "" || $tile_hold < $hold} {
        set hold $tile_hold
      }
    }
    set lateness [lmap tile $tiles {format %.1f [pin_arrival $tile/clk func_SS]}]
    set swaps [tcl::mathop::+ {*}[lmap k $combo {expr {abs($k)}}]]
    dict set results $combo [list $setup $hold $swaps]
    puts $handle [format "levels %-10s clock pins %-16s setup %7.2f ps  hold %7.2f ps" \
      [join $combo ,] [join $lateness ,] $setup $hold]
  }
  set routed [lrepeat [llength $tiles] 0]
  lassign [dict get $results $routed] routed_setup routed_hold
  set floor [expr {min($::env(ECO_HOLD_MARGIN), $routed_hold)}]
  set best $routed
  dict for {combo values} $results {
    lassign $values setup hold swaps
    lassign [dict get $results $best] best_setup best_hold best_swaps
    if {$hold < $floor} {
      continue
    }
    if {$setup > $best_setup || ($setup == $best_setup && $swaps < $best_swaps)} {
      set best $combo
    }
  }
  foreach tile $tiles k $best {
    retune_apply [dict get $chains $tile] $k
  }
  lassign [dict get $results $best] best_setup best_hold
  set line [format "chosen levels %s: setup %.2f ps, hold %.2f ps (as routed %.2f and %.2f ps, hold floor %.2f ps)" \
    [join $best ,] $best_setup $best_hold $routed_setup $routed_hold $floor]
  puts $handle $line
  close $handle
  puts "clock retune: $line"
}
