source flow/common/libs.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED CELL AREA
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}

# SCAN
source flow/common/scan.tcl

# SYNTHESIS BUFFERS
# ABC buffers for fanout without knowing where the loads will be, and puts crossings behind
# its fanout trees. Repair after global placement buffers again with the loads placed.
# Buffers that drive an output port stay. Without them two outputs of one signal (hop 0 of
# e_shift_lo and w_shift_hi) share a net, and port buffering later leaves one of them on the
# internal net. remove_buffers with no instance would strip every buffer.
set removable {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} {
      set drives_port 1
    }
  }
  if {!$drives_port} {
    lappend removable [$inst getName]
  }
}
if {[llength $removable]} {
  remove_buffers {*}$removable
}
puts "floorplan: [llength $removable] synthesis buffers removed, those driving output ports kept"

# OUTLINE
# Width and height are rounded up to whole sites and rows, so the core is never smaller than sized.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set growth $::env(CORE_GROWTH)
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)

set core_target [expr {$cell_area * $growth / $utilization}]
set core_width [expr {ceil(sqrt($core_target / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "outline: synthesized cells $cell_count, area [format %.1f $cell_area] um2"
puts "outline: core target = [format %.1f $cell_area] x $growth / $utilization = [format %.1f $core_target] um2"
puts "outline: width = sqrt([format %.1f $core_target] / $aspect) rounded up to sites of $site_width = [format %.3f $core_width] um"
puts "outline: height = [format %.1f $core_target] / [format %.3f $core_width] rounded up to rows of $row_height = [format %.3f $core_height] um"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um = [format %.1f [expr {$core_width * $core_height}]] um2, die [format %.3f $die_width] x [format %.3f $die_height] um"

set handle [open $::env(REPORTS_DIR)/2_floorplan.json w]
puts $handle "{\"synth_cells\": $cell_count, \"synth_cell_area_um2\": [format %.3f $cell_area], \"growth\": $growth, \"utilization\": $utilization, \"aspect\": $aspect, \"core_width_um\": [format %.3f $core_width], \"core_height_um\": [format %.3f $core_height]}"
close $handle

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# TIE CELLS
# One tie cell per load keeps constant nets short.
foreach tie [list $::env(TIELO) $::env(TIEHI)] {
  lassign [split $tie /] cell port
  set lib_cell [get_lib_cells */$cell]
  repair_tie_fanout [get_name [get_property [lindex $lib_cell 0] library]]/$cell/$port
}

# PINS
source flow/iex_tile/pins.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

write_db $::env(OUT)
