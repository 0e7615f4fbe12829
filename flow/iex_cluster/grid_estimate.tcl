# STATIC DROP ESTIMATE OF THE TOP'S GRID
# OpenROAD's grid analysis on a placed top, to compare grids before routing. It is not the
# sign-off figure: power comes from 10% input activity at the TT corner, every tile draws the
# 10.3 mW of its own run, feed points are bumps at a 50 um pitch, and M8 and M9, which carry
# no resistance in the database, take half of M7's resistance per square.
# IN: placed database; TILE_VIEWS: the tile's views; OUT_PREFIX: the voltage files' prefix.
# Another grid is judged on the same placement by taking the grid out with
# flow/iex_cluster/grid_strip.tcl and building it again with flow/iex_cluster/pdn.tcl and other
# settings, each in a session of its own.
read_db $::env(IN)
set block [ord::get_db_block]
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/iex_tile_TT.lib
read_liberty $::env(PAYLOAD_LIB)
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 1111 [get_ports hclk]
set_power_activity -input -activity 0.1
report_power
set tech [[ord::get_db] getTech]
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [expr {$m7 / 2}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iex_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0103
  }
}
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(OUT_PREFIX).$net.csv
}
