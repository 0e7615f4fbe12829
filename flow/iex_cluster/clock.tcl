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

# A tile's own insertion at a corner, from its Liberty view.
proc tile_insertion {corner} {
  set handle [open $::env(TILE_VIEWS)/iex_tile_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
          $text -> insertion]} {
    error "clock: no max_clock_tree_path in the tile's $corner view"
  }
  return $insertion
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
