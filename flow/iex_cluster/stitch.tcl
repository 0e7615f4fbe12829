# TOP SCAN CHAINS
# One chain for each clock, so that no chain mixes clk and hclk. A synchronizer's stages lead
# their chain, first stage then second, so that a first stage drives only its own second stage
# in shift mode as well. The other flops follow in nearest-neighbour order from there.
set block [ord::get_db_block]

proc stitch_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop that a first stage feeds, through its synchronous reset gate at most.
proc second_stage {first} {
  set frontier [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "stitch: no second stage found after [$first getName]"
}

foreach {chain clock} $::env(TOP_SCAN_CHAINS) {
  set clock_net [[$block findBTerm $clock] getNet]
  set scan_in [stitch_port_net $::env(SCAN_IN)\[$chain\]]

  # FLOPS OF THE CLOCK
  set flops {}
  set leading {}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    lappend flops $inst
    if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
      lappend leading $inst [second_stage $inst]
    }
  }
  if {![llength $flops]} {
    error "stitch: no open scan flop on $clock"
  }

  # ORDER
  set ordered $leading
  set remaining {}
  foreach inst $flops {
    if {$inst ni $leading} {
      lappend remaining [list $inst {*}[stitch_center $inst]]
    }
  }
  if {[llength $ordered]} {
    lassign [stitch_center [lindex $ordered end]] x y
  } else {
    set pin [[$block findBTerm $::env(SCAN_IN)\[$chain\]] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
  }
  while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    lappend ordered $inst
    set remaining [lreplace $remaining $best $best]
  }

  # CONNECTIONS
  set previous $scan_in
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [stitch_output_net $inst]
  }

  # The output port loses the tie cell that the RTL gave it, with the synthesis port buffer
  # in front of it. A driver left on the old net would keep the port's name, and the final
  # netlist would then drive the port twice.
  set out_bterm [$block findBTerm $::env(SCAN_OUT)\[$chain\]]
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    $out_bterm disconnect
  }
  set port_net $tied
  while {$tied ne "NULL"} {
    set iterms [$tied getITerms]
    if {![llength $iterms] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
      break
    }
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    if {[llength $iterms] != 1 || [llength [$tied getBTerms]] || ![regexp {^(TIE|BUF)} $master]} {
      if {$tied eq $port_net} {
        error "stitch: $::env(SCAN_OUT)\[$chain\] is driven by more than a tie cell and its buffers"
      }
      break
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $input
  }
  $out_bterm connect $previous

  puts "stitch: chain $chain on $clock has [llength $ordered] flops, [expr {[llength $leading] / 2}] synchronizers first"
}
