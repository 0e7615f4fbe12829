proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new clock buffer centred on a point, left to the next legalization.
proc place_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "VDD" || $pin eq "VSS"} {
      $iterm connect [$block findNet $pin]
    }
  }
  return $buffer
}

# Whether a clock net lies below the named clock port, traced up through its buffers.
proc clock_domain_of {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The input pin of the register tree's root, on the port net beside the tile tree's root.
proc register_tree_root {clock_net tile_root} {
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root} {
      return [$iterm getInst]
    }
  }
  error "clock: no register tree on [$clock_net getName]"
}

# A tile's own insertion at a corner, from its Liberty view. The midpoint of the shortest and
# the longest clock tree path stands for the mean over its registers, against which its port
# budgets count. The longest alone clocked the top's registers 17 ps late at SS.
proc tile_insertion {corner} {
  set handle [open $::env(TILE_VIEWS)/iex_tile_$corner.lib]
  set text [read $handle]
  close $handle
  set bounds {}
  foreach type {min max} {
    set pattern {timing_type\s*:\s*TYPE_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      error "clock: no ${type}_clock_tree_path in the tile's $corner view"
    }
    lappend bounds $value
  }
  return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
}

# The clock's arrival at each tile's clock pin at a scene, in ps, midway between early and late.
proc tile_pin_arrivals {scene} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins u_tile*/clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $scene]} {
      error "clock: no arrival at [get_full_name $pin] at $scene"
    }
    lappend arrivals [list [get_full_name $pin] [sta::time_sta_ui [dict get $times clk $scene]]]
  }
  return $arrivals
}

# The clock's arrival at a pin at a scene, in ps, midway between early and late.
proc pin_arrival {name scene} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $times clk $scene]} {
    error "clock: no arrival at $name at $scene"
  }
  return [sta::time_sta_ui [dict get $times clk $scene]]
}

# The mean arrival at a group of registers' clock pins at a scene, in ps.
proc register_mean {names scene} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach name $names {
    set pin [get_pins $name/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $times] {
      if {[dict exists $times $clock $scene]} {
        set total [expr {$total + [sta::time_sta_ui [dict get $times $clock $scene]]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "clock: no arrival at the registers' clock pins at $scene"
  }
  return [expr {$total / $count}]
}

proc tile_pin_mean {scene} {
  set values [lmap entry [tile_pin_arrivals $scene] {lindex $entry 1}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# SKEW AND INSERTION REPORT
proc report_clock_match {file} {
  set handle [open $file w]
  foreach scene [sta::scenes] {
    set corner [lindex [split $scene _] end]
    if {$corner ni $::env(STA_CORNERS)} {
      set corner [lindex $::env(STA_CORNERS) 0]
    }
    set arrivals [tile_pin_arrivals $scene]
    set values [lmap entry $arrivals {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set pins [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set internal [tile_insertion $corner]
    set registers [mean_clock_arrival clk $scene]
    set fabric [mean_clock_arrival hclk $scene]
    puts $handle [format "%s: tile clock pins %.1f to %.1f ps, skew %.1f ps" $scene $low $high [expr {$high - $low}]]
    foreach entry $arrivals {
      puts $handle [format "%s:   %s %.1f ps" $scene {*}$entry]
    }
    puts $handle [format "%s: tile registers at %.1f ps (pins %.1f + own insertion %.1f), top's clk registers at %.1f ps, difference %.1f ps" \
      $scene [expr {$pins + $internal}] $pins $internal $registers [expr {$registers - $pins - $internal}]]
    puts $handle [format "%s: top's hclk registers at %.1f ps" $scene $fabric]
    foreach pin [get_pins -quiet */rclk] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $times clk $scene]} {
        puts $handle [format "%s: payload memory clock %s at %.1f ps" $scene [get_full_name $pin] \
          [sta::time_sta_ui [dict get $times clk $scene]]]
      }
    }
  }
  close $handle
  puts [exec cat $file]
}

# Scan flops clocked below a tree buffer, found through the buffers under it.
proc tree_registers {inst} {
  set names {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend names [$load getName]
      } elseif {[$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"
                && [string match BUF* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return $names
}

# The net that feeds the heads of the trees: the root buffer's output once it stands.
proc clock_source_net {} {
  set block [ord::get_db_block]
  set root [$block findInst clock_root]
  if {$root ne "NULL"} {
    return [[$root findITerm Y] getNet]
  }
  return [[$block findBTerm $::env(CLOCK_PORT)] getNet]
}

# The first buffer of a tree's chain of delay buffers, or its root if it has none.
proc chain_head {root} {
  set head $root
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_match_* [[$driver getInst] getName]]} {
      return $head
    }
    set head [$driver getInst]
  }
}

# INSERTION MATCH
# A tile's registers are clocked at the tile pin's arrival plus the tile's own insertion, which
# its Liberty view gives. Delay buffers go at the head of each tree that is early, until the
# registers of both strips and of the tiles are clocked together at the slow scene. The delay
# of one buffer is learnt from each group's last step, and a run of them is added at once.
# The tiles are aimed MATCH_LEAD later than the strips, because the extracted routes move the
# two apart against the global-route estimate that the match works on (46 ps in run
# cluster_route_b). The refresh script brings the parasitics up to date after each run. On
# global routes the buffers go in through insert_buffer: added through odb, they leave
# repair_timing unable to run on routed parasitics afterwards (EST-0104).
# The target is the latest group at the first reading and stays there. A buffer is about
# 15 ps, and a target that followed the latest group made the groups climb past each other
# one buffer at a time: in run signoff_clean_a the global route stage added 38 buffers and
# moved every register 170 ps later, since each group ended 8 to 12 ps short of the one
# buffered before it. A group is buffered while it is short of the target by more than
# MATCH_TOLERANCE and by more than half a buffer, by the nearest whole number of buffers.
proc match_insertion {roots groups scene refresh {routed 0}} {
  set block [ord::get_db_block]
  set clock_net [clock_source_net]
  set internal [tile_insertion [lindex $::env(STA_CORNERS) 0]]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_match_(\d+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  set added 0
  foreach group {tiles north south} {
    set head($group) [chain_head [dict get $roots $group]]
    set step($group) $::env(MATCH_STEP)
    set last($group) {}
  }
  set target {}
  while {$added < $::env(MATCH_BUFFERS_MAX)} {
    set latency(tiles) [expr {[tile_pin_mean $scene] + $internal + $::env(MATCH_LEAD)}]
    set latency(north) [register_mean [dict get $groups north] $scene]
    set latency(south) [register_mean [dict get $groups south] $scene]
    if {$target eq ""} {
      set target [tcl::mathfunc::max $latency(tiles) $latency(north) $latency(south)]
    }
    puts [format "clock: tile registers at %.1f ps, north registers at %.1f ps, south registers at %.1f ps, target %.1f ps, %d delay buffers added" \
      $latency(tiles) $latency(north) $latency(south) $target $added]
    set counts {}
    foreach group {tiles north south} {
      set short [expr {$target - $latency($group)}]
      if {$last($group) ne ""} {
        lassign $last($group) previous count
        if {$count > 0 && $latency($group) > $previous} {
          set step($group) [expr {($latency($group) - $previous) / $count}]
        }
      }
      set last($group) {}
      set count [expr {min($::env(MATCH_BUFFERS_MAX) - $added, int(round($short / $step($group))))}]
      if {$short <= $::env(MATCH_TOLERANCE) || $count < 1} {
        continue
      }
      dict set counts $group $count
    }
    if {[dict size $counts] == 0} {
      break
    }
    dict for {group count} $counts {
      set early $head($group)
      lassign [iterm_center [$early findITerm A]] x y
      for {set buffer_index 0} {$buffer_index < $count} {incr buffer_index} {
        set name clock_match_$index
        if {$routed} {
          insert_buffer -net [$clock_net getName] -buffer_cell $::env(MATCH_BUFFER) \
            -load_pins [get_pins [$early getName]/A] -buffer_name $name -net_name ${name}_net
          set buffer [[[[$early findITerm A] getNet] getFirstOutput] getInst]
        } else {
          set buffer [place_clock_buffer $name $::env(MATCH_BUFFER) $x [expr {$y - [dbu 0.27]}]]
          set net [odb::dbNet_create $block ${name}_net]
          $net setSigType CLOCK
          [$early findITerm A] disconnect
          [$early findITerm A] connect $net
          [$buffer findITerm Y] connect $net
          [$buffer findITerm A] connect $clock_net
        }
        set early $buffer
        incr index
        incr added
      }
      set head($group) $early
      set last($group) [list $latency($group) $count]
    }
    uplevel #0 $refresh
  }
  return $added
}

# TILE CLOCK OFFSETS
# Each named tile gets delay buffers in front of its leaf buffer until its clock pin is
# reached the given time, in ps at the slow scene, after the mean of the tiles without an
# offset. The tiles are found by instance, through the driver of their clock pin.
proc delay_tile_clocks {offsets scene refresh} {
  set block [ord::get_db_block]
  set late [dict keys $offsets]
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iex_tile" && [$inst getName] ni $late} {
      lappend others [$inst getName]/clk
    }
  }
  set added 0
  dict for {tile offset} $offsets {
    set inst [$block findInst $tile]
    if {$inst eq "NULL"} {
      error "clock: no tile $tile for a clock offset"
    }
    set leaf [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set head $leaf
    for {set count 0} {$count < $::env(MATCH_BUFFERS_MAX)} {incr count} {
      set reference [expr {[tcl::mathop::+ {*}[lmap name $others {pin_arrival $name $scene}]] / [llength $others]}]
      set lateness [expr {[pin_arrival $tile/clk $scene] - $reference}]
      puts [format "clock: %s %.1f ps after the other tiles, %d delay buffers, target %.1f ps" $tile $lateness $count $offset]
      if {$lateness >= $offset - $::env(MATCH_TOLERANCE) / 2.0} {
        break
      }
      set name clock_offset_[string map {u_ {}} $tile]_$count
      lassign [iterm_center [$head findITerm A]] x y
      set buffer [place_clock_buffer $name $::env(MATCH_BUFFER) $x [expr {$y + [dbu 0.27]}]]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set feed [[$head findITerm A] getNet]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $feed
      set head $buffer
      incr added
      uplevel #0 $refresh
    }
  }
  return $added
}
