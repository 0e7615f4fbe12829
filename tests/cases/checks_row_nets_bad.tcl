read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNEL TOO WIDE
# Tiles 4 to 7 move 7 um east, so the channel between tiles 3 and 4 is 11 um wide.
foreach k {4 5 6 7} {
  set inst [$block findInst u_tile$k]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 7 * $dbu}] $y
}

# PINS OUT OF LINE
# Tile 1 moves up by two M4 tracks.
set inst [$block findInst u_tile1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 96}]

# WIRE OVER A TILE
# The net from u_tile5 e_add_carry[0] gets an M7 wire that runs back over tile 5.
set net [[[$block findInst u_tile5] findITerm {e_add_carry[0]}] getNet]
set box [[[$block findInst u_tile5] findITerm {e_add_carry[0]}] getBBox]
set x [$box xMax]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x - 20 * $dbu}] $y
$encoder end

write_db $::env(OUT)
