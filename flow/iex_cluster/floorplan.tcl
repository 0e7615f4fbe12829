source flow/common/libs.tcl
read_liberty $::env(PAYLOAD_LIB)
read_liberty $::env(TILE_VIEWS)/iex_tile_SS.lib
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PAYLOAD_LEF)
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# SCAN FLOPS
# Every flop of the top becomes its scan twin before placement sizes the rows. The payload
# memories have no scan.
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# MACROS
set tiles [instances_of iex_tile]
set payloads [instances_of fakeregfile_64x64]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
  error "floorplan: tiles found are {$tiles}, not u_tile0 to u_tile7"
}
if {[llength $payloads] != 4} {
  error "floorplan: [llength $payloads] payload memories found, not 4"
}
set tile_master [[ord::get_db] findMaster iex_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set payload_master [[ord::get_db] findMaster fakeregfile_64x64]
set payload_width [$payload_master getWidth]
set payload_height [$payload_master getHeight]

# OUTLINE
# Tile origins sit on a grid where the tile's own M1 to M6 tracks and rows coincide with the
# top's, so pins on either side of a channel or under a strip share a track.
set grid_x [dbu $::env(TILE_GRID_X)]
set grid_y [dbu $::env(TILE_GRID_Y)]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set margin [dbu $::env(CORE_MARGIN)]

set tile_pitch [snap_up [expr {$tile_width + [dbu $::env(CHANNEL)]}] $grid_x]
set channel [expr {$tile_pitch - $tile_width}]
set row_width [expr {7 * $tile_pitch + $tile_width}]
set row_x [snap_up [dbu $::env(SIDE_MARGIN)] $grid_x]
set die_width [expr {2 * $row_x + $row_width}]

set row_y [snap_up [expr {$margin + [dbu $::env(SOUTH_STRIP)]}] $grid_y]
set core_top [expr {$margin + [snap_up [expr {$row_y + $tile_height + [dbu $::env(NORTH_STRIP)] - $margin}] $row_height]}]
set die_height [expr {$core_top + $margin}]

puts "outline: tile [microns $tile_width] x [microns $tile_height] um, pitch [microns $tile_pitch] um, channel [microns $channel] um"
puts "outline: row 8 x [microns $tile_width] + 7 x [microns $channel] = [microns $row_width] um, side margin [microns $row_x] um"
puts "outline: south strip [microns [expr {$row_y - $margin}]] um, north strip [microns [expr {$core_top - $row_y - $tile_height}]] um, core margin [microns $margin] um"
puts "outline: die [microns $die_width] x [microns $die_height] um"

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$die_width - $margin}]] [microns $core_top]]
source $::env(TRACKS_TCL)

# TILE ROW
# Byte 0 west, every tile in R0 so that e_x of one tile faces w_x of the next.
set index 0
foreach name $tiles {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {$row_x + $index * $tile_pitch}] $row_y
  $inst setPlacementStatus FIRM
  incr index
}

# Only the straight tile-to-tile nets may use the channels. No cell is placed there, and M1,
# M3 and M5 are obstructed, so nets between the strips cross the row on M7, which stays open
# over the channels too (closed there, it left nets over the middle channel without a track).
# The tiles' west inputs that the top ties low face the channels, and their tie cells stand in
# the south strip. M3 and M5 therefore stay open in each channel up to just above its highest
# tied pin. M3 carries the tie nets, and M5 lets a via stack pass, because global routing does
# not see vias and sends nets from M7 down to M3 there.
proc tied_pin_top {inst} {
  set top -1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match w_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set top [expr {max($top, [[$iterm getBBox] yMax])}]
    }
  }
  return $top
}

set tie_clearance [dbu 1.0]
set vertical_layers {}
foreach layer {M1 M3 M5} {
  lappend vertical_layers [[ord::get_db_tech] findLayer $layer]
}
for {set index 0} {$index < 7} {incr index} {
  set x [expr {$row_x + $index * $tile_pitch + $tile_width}]
  set row_top [expr {$row_y + $tile_height}]
  create_blockage -region [list [microns $x] [microns $row_y] [microns [expr {$x + $channel}]] [microns $row_top]]
  set tied_top [tied_pin_top [$block findInst [lindex $tiles [expr {$index + 1}]]]]
  foreach layer $vertical_layers {
    set bottom $row_y
    if {[$layer getName] in {M3 M5} && $tied_top >= 0} {
      set bottom [expr {$tied_top + $tie_clearance}]
      puts "channel $index: [$layer getName] open up to [microns $bottom] um for tied inputs"
    }
    odb::dbObstruction_create $block $layer $x $bottom [expr {$x + $channel}] $row_top
  }
}

# PAYLOAD MEMORIES
# Two facing pairs near the middle of the north strip, lanes 0 and 1 west of the middle and
# lanes 2 and 3 east. All memory pins are on one edge, so the west memory of each pair is
# mirrored and both face the decode logic in the gap between them. The memories sit against
# the top of the core, where their pins are closest to the dispatch and grant ports.
set middle [expr {$die_width / 2}]
set gap [dbu $::env(PAYLOAD_GAP)]
set pair_offset [dbu $::env(PAYLOAD_PAIR_OFFSET)]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set payload_y [expr {(($core_top - $payload_height) / $m4_pitch) * $m4_pitch}]
set lane 0
foreach name $payloads {
  set pair_center [expr {$lane < 2 ? $middle - $pair_offset : $middle + $pair_offset}]
  if {$lane % 2 == 0} {
    set x [expr {$pair_center - $gap / 2 - $payload_width}]
    set orient MY
  } else {
    set x [expr {$pair_center + $gap / 2}]
    set orient R0
  }
  place_macro -macro_name $name -location [list [microns $x] [microns $payload_y]] -orientation $orient
  set box [[$block findInst $name] getBBox]
  puts "payload: lane $lane $name $orient at ([microns [$box xMin]], [microns [$box yMin]])"
  incr lane
}

# TAPS
# The halo cuts the rows in the channels and keeps rows clear of the memories' pin edges.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# TIE CELLS
# One tie cell per load keeps constant nets short, the straps of tile 0's west inputs too.
foreach tie [list $::env(TIELO) $::env(TIEHI)] {
  lassign [split $tie /] cell port
  set lib_cell [get_lib_cells */$cell]
  repair_tie_fanout [get_name [get_property [lindex $lib_cell 0] library]]/$cell/$port
}

# PINS
source flow/iex_cluster/pins.tcl

write_db $::env(OUT)
