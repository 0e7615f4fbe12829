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
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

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
# The platform estimates clock wires at 51 ohm/um. M5, on which the trees are estimated, has 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -clk_nets [list [$tap_net(north) getName] [$tap_net(south) getName] $::env(FABRIC_CLOCK_PORT)] \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -balance_levels

# LEAF OUTLIERS
# The builder hung a south register on a leaf 150 um away (cancel_index[22]_reg), whose clock
# then had 138 ps of slew at TT after routing and came 60 ps after the mean. A register that
# far from its leaf buffer moves to the nearest leaf of its own strip.
foreach strip {north south} {
  set leaves [dict create]
  foreach name $registers($strip) {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict set leaves [$net getName] [list $net [iterm_center [$net getFirstOutput]]]
  }
  set moved 0
  foreach name $registers($strip) {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [iterm_center $iterm] x y
    set best NULL
    set best_distance inf
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net center
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    lassign [dict get $leaves [[$iterm getNet] getName]] net center
    set own [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$own > [dbu $::env(LEAF_REACH)] && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "clock: $moved registers of the $strip strip moved to a nearer leaf"
}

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
  if {[$net getFirstOutput] ne "NULL" && [clock_domain_of $net $::env(CLOCK_PORT)]} {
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
  # A net named like an instance loses its parasitics when the SPEF is read (STA-1652), so
  # every new net takes its driver's name with _net appended.
  set net [odb::dbNet_create $block clock_payload_${index}_net]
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
  set net [odb::dbNet_create $block clock_tile_leaf_${index}_net]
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
    set net [odb::dbNet_create $block ${name}_net]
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
for {set round 0} {$round < 8} {incr round} {
  set mean [register_mean $registers(north) $slow]
  set moved 0
  dict for {name feed} $payload_feeds {
    lassign $feed buffer ancestors level
    set arrival [pin_arrival $name/rclk $slow]
    puts [format "clock: %s at %.1f ps, level %d, north registers at %.1f ps" $name $arrival $level $mean]
    if {$arrival > $mean - $::env(PAYLOAD_CLOCK_LEAD) && $level + 1 < [llength $ancestors]} {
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

# EAST TILES LATER
if {[llength $::env(TILE_CLOCK_OFFSETS)]} {
  delay_tile_clocks $::env(TILE_CLOCK_OFFSETS) $slow {estimate_parasitics -placement}
}

# INSERTION MATCH
set roots [dict create tiles $tile_root north $tap(north) south $tap(south)]
set groups [dict create north $registers(north) south $registers(south)]
match_insertion $roots $groups $slow {estimate_parasitics -placement}

# CLOCK ROOT
# The constraints drive the clock port from a BUFx2, which took 170 ps at SS, with a 390 ps
# slew, into the heads of the three trees. A root buffer beside the port drives them instead.
# It is common to every register, so the match above holds.
set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set root_buffer [place_clock_buffer clock_root $::env(CLOCK_ROOT_BUFFER) \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMax] - [dbu 1.0]}]]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
detailed_placement
estimate_parasitics -placement

check_placement -verbose
global_connect
write_db $::env(OUT)
