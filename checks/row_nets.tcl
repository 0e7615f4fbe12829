set result $::env(RESULT)
set tiles 8
set channel_limit 10.0
set tolerance 0.1                      ;# um around a pin, for wire ends and vias on it

proc finish {ok text} {
  set line "[expr {$ok ? {PASS} : {FAIL}}] row-nets: $text"
  puts $line
  set file [open $::result w]
  puts $file $line
  close $file
  exit [expr {$ok ? 0 : 1}]
}

if {![file isfile $::env(CLUSTER_ODB)]} {
  finish 0 "missing $::env(CLUSTER_ODB)"
}
read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set faults {}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fault {text} {
  lappend ::faults $text
  puts $::report "FAULT $text"
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TILES AND CHANNELS
for {set k 0} {$k < $tiles} {incr k} {
  set inst [$block findInst u_tile$k]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "iex_tile"} {
    finish 0 "u_tile$k is not an iex_tile instance of [$block getName]"
  }
  set tile($k) $inst
  set tile_box($k) [box_of $inst]
}
set widths {}
for {set k 0} {$k < $tiles - 1} {incr k} {
  set west [lindex $tile_box($k) 2]
  set east [lindex $tile_box([expr {$k + 1}]) 0]
  set width [expr {double($east - $west) / $dbu}]
  lappend widths $width
  puts $report [format "channel u_tile%d-u_tile%d  %.3f um" $k [expr {$k + 1}] $width]
  if {$width <= 0 || $width > $channel_limit} {
    fault [format "channel u_tile%d-u_tile%d is %.3f um wide (limit %.1f)" $k [expr {$k + 1}] $width $channel_limit]
  }
  set y0 [expr {max([lindex $tile_box($k) 1], [lindex $tile_box([expr {$k + 1}]) 1])}]
  set y1 [expr {min([lindex $tile_box($k) 3], [lindex $tile_box([expr {$k + 1}]) 3])}]
  set channel($k) [list $west $y0 $east $y1]
}

# FACING PINS
# e_NAME[i] of u_tileK faces w_NAME[i] of u_tileK+1. One track is the pitch of the top's
# track grid on the pin's layer.
proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      return [$geometry getTechLayer]
    }
  }
  return NULL
}

proc track_pitch {layer} {
  set grid [$::block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    set axis [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    if {[llength $axis] > 1} {
      return [expr {[lindex $axis 1] - [lindex $axis 0]}]
    }
  }
  return [$layer getPitch]
}

set facing 0
set worst_offset 0
set worst_tracks 0.0
for {set k 0} {$k < $tiles - 1} {incr k} {
  set neighbour $tile([expr {$k + 1}])
  foreach iterm [$tile($k) getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^e_(.*)$} $name -> rest]} {
      continue
    }
    set partner [$neighbour findITerm w_$rest]
    if {$partner eq "NULL"} {
      fault "u_tile$k/$name has no partner w_$rest on u_tile[expr {$k + 1}]"
      continue
    }
    incr facing
    set layer [pin_layer $iterm]
    set pitch [track_pitch $layer]
    set own [box_of $iterm]
    set other [box_of $partner]
    set offset [expr {abs(([lindex $own 1] + [lindex $own 3]) - ([lindex $other 1] + [lindex $other 3])) / 2}]
    if {$offset > $worst_offset} {
      set worst_offset $offset
    }
    set tracks [expr {double($offset) / $pitch}]
    if {$tracks > $worst_tracks} {
      set worst_tracks $tracks
    }
    if {$offset > $pitch} {
      fault "u_tile$k/$name and u_tile[expr {$k + 1}]/w_$rest are [um $offset] um apart in y, a track on [$layer getName] is [um $pitch] um"
    }
    if {[[pin_layer $partner] getName] ne [$layer getName]} {
      fault "u_tile$k/$name is on [$layer getName] and its partner on [[pin_layer $partner] getName]"
    }
  }
}

# CONNECTIONS BETWEEN TILES
# From each tile output, through the top's buffers and inverters, to the inputs that it
# reaches. Where one is on another tile, every net on the way must stay in the channel
# between the two tiles or on their pins.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc follow {net} {
  set nets {}
  set sinks {}
  set repeaters {}
  set others {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "iex_tile"} {
        lappend sinks $iterm
      } elseif {[is_repeater $inst]} {
        lappend repeaters $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend others [$inst getName]
      }
    }
  }
  return [list $nets $sinks $repeaters $others]
}

# Every point of a routed net's wires, in dbu.
proc wire_points {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

set connections 0
set routed 0
set by_pins 0
for {set k 0} {$k < $tiles} {incr k} {
  foreach driver [$tile($k) getITerms] {
    if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} {
      continue
    }
    set pin "u_tile$k/[[$driver getMTerm] getName]"
    lassign [follow [$driver getNet]] nets sinks repeaters others
    set far {}
    foreach sink $sinks {
      set j [string range [[$sink getInst] getName] 6 end]
      if {$j != $k} {
        lappend far $j $sink
      }
    }
    if {![llength $far]} {
      continue
    }
    incr connections
    if {[llength $others]} {
      fault "$pin reaches another tile and also [join [lrange $others 0 3] {, }]"
    }
    set allowed [list [grow [box_of $driver] [expr {$tolerance * $dbu}]]]
    foreach {j sink} $far {
      if {abs($j - $k) != 1} {
        fault "$pin reaches u_tile$j, which is not its neighbour"
        continue
      }
      lappend allowed [grow [box_of $sink] [expr {$tolerance * $dbu}]]
      lappend allowed $channel([expr {min($j, $k)}])
    }

    # Repeaters of the connection lie in the channel.
    foreach inst $repeaters {
      lassign [box_of $inst] x0 y0 x1 y1
      set placed 0
      foreach box $allowed {
        if {[inside $x0 $y0 $box] && [inside $x1 $y1 $box]} {
          set placed 1
        }
      }
      if {!$placed} {
        fault "$pin passes [$inst getName] at ([um $x0], [um $y0]), outside its channel"
      }
    }

    # Wires, or before routing the pins of the nets.
    foreach net $nets {
      set points [wire_points $net]
      if {[llength $points]} {
        incr routed
      } else {
        incr by_pins
        foreach iterm [$net getITerms] {
          lassign [box_of $iterm] x0 y0 x1 y1
          lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
      set stray 0
      foreach point $points {
        lassign $point x y
        set found 0
        foreach box $allowed {
          if {[inside $x $y $box]} {
            set found 1
            break
          }
        }
        if {!$found} {
          incr stray
          set where "([um $x], [um $y])"
        }
      }
      if {$stray} {
        fault "[$net getName] of $pin leaves its channel at $stray points, one at $where"
      }
    }
  }
}

# VERDICT
set summary [format "%d connections between tiles (%d nets routed, %d judged by their pins), %d facing pairs within %.2f tracks (worst %s um); channels %.3f to %.3f um (limit %.0f)" \
  $connections $routed $by_pins $facing $worst_tracks [um $worst_offset] \
  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_limit]
puts $report $summary
close $report
if {$connections == 0 || $facing == 0} {
  finish 0 "no connection between tiles found; $summary"
}
if {[llength $faults]} {
  finish 0 "[llength $faults] faults, first: [lindex $faults 0]; $summary"
}
finish 1 $summary
