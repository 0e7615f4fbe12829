source flow/iex_cluster/scenes.tcl
source flow/common/slvt.tcl
source flow/iex_cluster/repair.tcl
source flow/iex_cluster/clock.tcl
read_db $::env(IN)
read_modes
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# MACRO CLOCK PINS
# The tree builder would put the tiles and the payload memories on a macro tree of their own.
# Their clock pins come off the net first: the tiles get a tree of their own below, and the
# memories join the register tree once it stands.
set tile_pins {}
set payload_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    iex_tile {lappend tile_pins $iterm}
    fakeregfile_64x64 {lappend payload_pins $iterm}
  }
}
foreach iterm [concat $tile_pins $payload_pins] {
  $iterm disconnect
}
puts "clock: [llength $tile_pins] tile and [llength $payload_pins] payload memory clock pins taken off $::env(CLOCK_PORT)"

# STRIP TAPS
# The tiles fill the middle of the core. One tree over all registers put its branch buffers
# beside the row and ran leaf wires of 200 um across it, so each strip gets a tap buffer at
# its middle, the registers of each strip hang on their tap, and the tree builder grows a tree
# below each tap. The taps' delays are matched afterwards with the tiles' tree.
set tile_box [[$block findInst u_tile0] getBBox]
set row_middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set tap_y(north) [expr {[$tile_box yMax] + [dbu $::env(TAP_RISE)]}]
set tap_y(south) [expr {([$core yMin] + [$tile_box yMin]) / 2}]
foreach strip {north south} {
  set tap($strip) [place_clock_buffer clock_tap_$strip $::env(CLOCK_ROOT_BUFFER) $middle_x $tap_y($strip)]
  set tap_net($strip) [odb::dbNet_create $block clock_$strip]
  $tap_net($strip) setSigType CLOCK
  [$tap($strip) findITerm Y] connect $tap_net($strip)
  [$tap($strip) findITerm A] connect $clock_net
  set registers($strip) {}
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm SI] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  lassign [iterm_center $iterm] x y
  set strip [expr {$y > $row_middle ? "north" : "south"}]
  $iterm disconnect
  $iterm connect $tap_net($strip)
  lappend registers($strip) [$inst getName]
}
puts "clock: [llength $registers(north)] registers on the north tap, [llength $registers(south)] on the south tap"

# REGISTER TREES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -clk_nets [list [$tap_net(north) getName] [$tap_net(south) getName] $::env(FABRIC_CLOCK_PORT)] \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -balance_levels

# Each memory gets a buffer of its own beside its clock pins, fed at first from the net that
# feeds the nearest leaf of the register tree. On the leaf itself, the memory's two clock pins
# slowed the leaf and clocked the memory 70 ps after its registers.
set payload_feeds [dict create]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $clock_net || [dict exists $leaf_nets [$net getName]]} {
    continue
  }
  if {[$net getFirstOutput] ne "NULL" && [clock_domain_of $net clk]} {
    dict set leaf_nets [$net getName] $net
  }
}
set memories [dict create]
foreach iterm $payload_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $memories {
  lassign [iterm_center [lindex $pins 0]] x y
  set best NULL
  set best_distance inf
  dict for {leaf_name net} $leaf_nets {
    lassign [iterm_center [$net getFirstOutput]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock: no leaf of the register tree for $name"
  }
  set ancestors {}
  set net $best
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || $net eq $clock_net} {
      break
    }
    lappend ancestors $net
  }
  set buffer [place_clock_buffer clock_payload_$index $::env(PAYLOAD_CLOCK_BUFFER) $x $y]
  set net [odb::dbNet_create $block clock_payload_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [lindex $ancestors 0]
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set payload_feeds $name [list $buffer $ancestors 0]
  incr index
}

# TILE TREE
# A binary tree of equal branches over the row, in the north strip just above the tiles: the
# root at the middle, then a buffer over each half, each quarter and each tile's clock pin.
# Equal wires at every level give every tile the same delay.
set tile_box [[$block findInst u_tile0] getBBox]
set trunk_y [expr {[$tile_box yMax] + [dbu $::env(TILE_TREE_RISE)]}]
set leaves {}
foreach iterm $tile_pins {
  lassign [iterm_center $iterm] x y
  lappend leaves [list $x $iterm]
}
set leaves [lsort -integer -index 0 $leaves]

set level_nodes {}
set index 0
foreach leaf $leaves {
  lassign $leaf x iterm
  set buffer [place_clock_buffer clock_tile_leaf_$index $::env(TILE_LEAF_BUFFER) $x $trunk_y]
  set net [odb::dbNet_create $block clock_tile_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend level_nodes [list $x $buffer]
  incr index
}
set level 2
while {[llength $level_nodes] > 1} {
  set next {}
  for {set index 0} {$index < [llength $level_nodes]} {incr index 2} {
    lassign [lindex $level_nodes $index] left_x left_buffer
    lassign [lindex $level_nodes [expr {$index + 1}]] right_x right_buffer
    set x [expr {($left_x + $right_x) / 2}]
    set name clock_tile_l${level}_[expr {$index / 2}]
    set buffer [place_clock_buffer $name $::env(TILE_TRUNK_BUFFER) $x $trunk_y]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$left_buffer findITerm A] connect $net
    [$right_buffer findITerm A] connect $net
    lappend next [list $x $buffer]
  }
  set level_nodes $next
  incr level
}
set tile_root [lindex $level_nodes 0 1]
[$tile_root findITerm A] connect $clock_net
puts "clock: tile tree of [expr {$level - 2}] levels, trunk at y [microns $trunk_y] um"

# LEGALIZATION
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PAYLOAD MEMORY LEAD
# A memory's inputs need 50 ps of hold, and its read paths into the tiles are the top's
# longest. Each memory's buffer moves up its branch of the north tree, a level at a time, until
# the memory is clocked the lead ahead of the north registers. The gap between the memories is
# crowded, and each input there would otherwise take about five hold buffers.
set slow [lindex [sta::scenes] 0]
for {set step 0} {$step < 8} {incr step} {
  set mean [register_mean $registers(north) $slow]
  set moved 0
  dict for {name feed} $payload_feeds {
    lassign $feed buffer ancestors level
    set latency [pin_arrival $name/rclk $slow]
    puts [format "clock: %s at %.1f ps, level %d, north registers at %.1f ps" $name $latency $level $mean]
    if {$latency > $mean - $::env(PAYLOAD_CLOCK_LEAD) && $level + 1 < [llength $ancestors]} {
      incr level
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $ancestors $level]
      dict set payload_feeds $name [list $buffer $ancestors $level]
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# INSERTION MATCH
# A tile's registers are clocked at the tile pin's arrival plus the tile's own insertion, which
# its Liberty view gives. Delay buffers go at the root of each tree that is early, until the
# registers of both strips and of the tiles are clocked together at the slow corner. The delay
# of one buffer is learnt from each group's last step, and a run of them is added at once.
set internal [tile_insertion [lindex $::env(STA_CORNERS) 0]]
set root(tiles) $tile_root
set root(north) $tap(north)
set root(south) $tap(south)
set added 0
foreach group {tiles north south} {
  set step($group) $::env(MATCH_STEP)
  set last($group) {}
}
while {$added < $::env(MATCH_BUFFERS_MAX)} {
  set latency(tiles) [expr {[tile_pin_mean $slow] + $internal}]
  set latency(north) [register_mean $registers(north) $slow]
  set latency(south) [register_mean $registers(south) $slow]
  set target [tcl::mathfunc::max $latency(tiles) $latency(north) $latency(south)]
  puts [format "clock: tile registers at %.1f ps, north registers at %.1f ps, south registers at %.1f ps, %d delay buffers" \
    $latency(tiles) $latency(north) $latency(south) $added]
  set late 0
  foreach group {tiles north south} {
    if {$target - $latency($group) > $::env(MATCH_TOLERANCE)} {
      set late 1
    }
  }
  if {!$late} {
    break
  }
  foreach group {tiles north south} {
    set short [expr {$target - $latency($group)}]
    if {$last($group) ne ""} {
      lassign $last($group) previous count
      if {$count > 0 && $latency($group) > $previous} {
        set step($group) [expr {($latency($group) - $previous) / $count}]
      }
    }
    set last($group) {}
    if {$short <= $::env(MATCH_TOLERANCE)} {
      continue
    }
    set count [expr {max(1, min($::env(MATCH_BUFFERS_MAX) - $added, int($short / $step($group))))}]
    set early $root($group)
    lassign [iterm_center [$early findITerm A]] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [place_clock_buffer clock_match_$added $::env(MATCH_BUFFER) $x [expr {$y - [dbu 0.27]}]]
      set net [odb::dbNet_create $block clock_match_$added]
      $net setSigType CLOCK
      [$early findITerm A] disconnect
      [$early findITerm A] connect $net
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $clock_net
      set early $buffer
      incr added
    }
    set root($group) $early
    set last($group) [list $latency($group) $count]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

check_placement -verbose
global_connect
write_db $::env(OUT)
