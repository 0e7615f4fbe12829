read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIPS AND MESH
# Rails in the strips climb straight to the M7 straps, which also cross the tiles' M6 straps.
# At the M7 pitch every payload memory is crossed by straps of both nets. M7 is thin, so the
# M8 straps run at half the M9 pitch and no cell is far from one of each net. The M9 straps
# are the supply pins.
set m7_width $::env(PDN_M7_WIDTH)
set m7_pitch $::env(PDN_M7_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
set m8_pitch $::env(PDN_M8_PITCH)
set m9_pitch $::env(PDN_M9_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
# BUMP ROWS
# The bumps sit on a checkerboard at the bump pitch: rows of VDD and VSS bumps alternate half a
# pitch apart, centred on the core, so that both nets get as many rows. Each bump lands where
# its net's M8 strap crosses its M9 strap, over the via array. In cluster_route_d the rows of
# both nets stood 3 um off their M8 straps and VSS had a row fewer; sign-off's static analysis
# of that routed top then sent each bump's current along 3 to 9 um of 0.4 ohm/sq M9 (6.51% on
# VSS). The same database fed on the M8 crossings read 2.20% on VSS and 2.46% on VDD. The M8
# pitch is 10 um, the largest below the former 12.5 um at which half the bump pitch is an odd
# number of half M8 pitches, so that the rows of both nets fall on straps of their own net.
set bump_pitch_um $::env(BUMP_PITCH)
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set half_rows [expr {int(floor($core_height / ($bump_pitch_um / 2)))}]
set first_bump_row [expr {$core_bottom + ($core_height - $half_rows * $bump_pitch_um / 2) / 2}]
if {fmod($bump_pitch_um / 2, $m8_pitch / 2) > 1e-6 || int(round($bump_pitch_um / $m8_pitch)) % 2 == 0} {
  error "pdn: half the bump pitch ($bump_pitch_um / 2 um) is not an odd number of half M8 pitches ($m8_pitch / 2 um)"
}
set m8_offset [expr {fmod($first_bump_row - $core_bottom, $m8_pitch)}]
# Each net has PDN_M8_STRAPS straps side by side at each M8 pitch, PDN_M8_GAP apart, since the
# kit allows M8 no wider than 2 um. M8 carries each bump's current east and west to the
# payload memories and their clock buffers, up to 20 um from the nearest M9 strap of the net.
# On cluster_eco_m's routes at the memories' Liberty power, doubling the M8 straps (1.6 um)
# took the own check's VDD drop from 2.12% to 1.63% and VSS from 1.58% to 1.19%; doubling M9
# instead gave 1.99%, M7 1.86%, and the memories' M5 and M6 straps 2.05% (runs/ir_grid.rst).
set m8_gap $::env(PDN_M8_GAP)
for {set strap 0} {$strap < $::env(PDN_M8_STRAPS)} {incr strap} {
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
    -pitch $m8_pitch -offset [expr {$m8_offset + $strap * ($mesh_width + $m8_gap)}]
}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# The rows between the die edge and each end of the tile row are too short for the regular
# M7 pitch to reach, so each side margin gets a pair of straps of its own.
set west_edge [[[$block findInst u_tile0] getBBox] xMin]
set east_edge [[[$block findInst u_tile7] getBBox] xMax]
set margin_pair [expr {2 * ($m7_width + 0.2)}]
foreach center [list [expr {([$core xMin] + $west_edge) / 2}] [expr {($east_edge + [$core xMax]) / 2}]] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.2 -pitch $margin_pair \
    -offset [expr {[microns [expr {$center - [$core xMin]}]] - $m7_width - 0.1}] -number_of_straps 1
}

# Cut pitches keep the via arrays between wide straps at the spacing that the rule deck wants.
# A stack from a rail to a 0.544 um M7 strap as wide as the strap left a bar across 14 M3
# tracks at every rail under every strap, and the north strip's pins under those bars could
# not be reached without an M3 short (cluster_route_c). Two cuts a column give bars about as
# wide as the tile's stacks to its 0.120 um M5 straps, which route clean.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# A tile's supply pins are its M6 straps, joined where the M7 straps cross them.
# The tile grid's halo stops half a row short of the placement halo. The placement halo ends
# on the VSS rails above and below the tile row, and pdngen drops every via that touches a
# grid's halo, so those two rails were fed only from the side margins.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set tile_halo [expr {$::env(MACRO_HALO) - $row_height / 2}]
define_pdn_grid -name tile -macro -cells iex_tile -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# PAYLOAD MEMORIES
# The memory's supply pins run across it on M4. M5 and M6 straps over it carry them up to M7.
define_pdn_grid -name payload -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid payload -layer M5 -width $::env(PAYLOAD_M5_WIDTH) \
  -spacing [expr {$::env(PAYLOAD_M5_PITCH) / 2 - $::env(PAYLOAD_M5_WIDTH)}] -pitch $::env(PAYLOAD_M5_PITCH) -offset 1.0
add_pdn_stripe -grid payload -layer M6 -width $::env(PAYLOAD_M6_WIDTH) \
  -spacing [expr {$::env(PAYLOAD_M6_PITCH) / 2 - $::env(PAYLOAD_M6_WIDTH)}] -pitch $::env(PAYLOAD_M6_PITCH) -offset 1.0
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078

pdngen

# FEED POINTS
# A bump of each net on every one of the net's M9 straps in each of the net's bump rows: VSS
# rows half a bump pitch after the first bump row, each VDD row BUMP_NET_OFFSET south of a
# VSS row. Each feed point must fall on
# an M8 strap of its own net, or the stage stops. The list is written in the form of the
# sign-off configuration's power sources ([power] in signoff/iex_cluster.toml is a copy).
set bump_pitch [expr {round($bump_pitch_um * $dbu)}]
set net_offset [expr {round($::env(BUMP_NET_OFFSET) * $dbu)}]
if {fmod($::env(BUMP_NET_OFFSET), $m8_pitch / 2) > 1e-6 || int(round($::env(BUMP_NET_OFFSET) / ($m8_pitch / 2))) % 2 == 0} {
  error "pdn: the VDD rows' offset ($::env(BUMP_NET_OFFSET) um) is not an odd number of half M8 pitches"
}
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      switch [[$wire getTechLayer] getName] {
        M9 {lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2}]}
        M8 {lappend rows [list [$wire yMin] [$wire yMax]]}
      }
    }
  }
  set first_row [expr {round($first_bump_row * $dbu) + $bump_pitch / 2 - ($net eq "VSS" ? 0 : $net_offset)}]
  foreach x [lsort -integer -unique $columns] {
    for {set y $first_row} {$y < [$core yMax]} {incr y $bump_pitch} {
      set on_strap 0
      foreach row $rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
          set on_strap 1
        }
      }
      if {!$on_strap} {
        error "pdn: $net feed point ([microns $x], [microns $y]) is on no M8 strap of $net"
      }
      dict lappend sources $net "\[\"M9\", [microns $x], [microns $y]\]"
    }
  }
}
set handle [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

write_db $::env(OUT)
