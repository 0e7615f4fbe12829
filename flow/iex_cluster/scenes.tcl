# LIBERTY AND SCENES
# Every mode is timed at every corner as a scene named MODE_CORNER, the first mode at the slow
# corner first. Each scene takes the cells of its corner, the tile's view of that corner and the
# payload memory's only view. Called again after the clock tree, read_modes reads the
# constraints anew, so that port budgets follow the tree.
suppress_message STA 1212
foreach corner $::env(STA_CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_liberty $::env(TILE_VIEWS)/iex_tile_$corner.lib
}
read_liberty $::env(PAYLOAD_LIB)

proc scene_libs {corner} {
  return [concat $::env(LIBS_$corner) $::env(TILE_VIEWS)/iex_tile_$corner.lib $::env(PAYLOAD_LIB)]
}

proc read_modes {{again 0}} {
  foreach {mode sdc} $::env(STA_MODES) {
    set_mode $mode
    if {!$again} {
      foreach corner $::env(STA_CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty [scene_libs $corner]
      }
    }
    # The port-budget procedure of signoff's sdc.tcl remembers every port that has an input delay with a reference
    # pin and refuses a second one, as OpenSTA can't replace it. Each mode keeps its own
    # delays, so the record is started afresh for each mode.
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc $sdc
  }
  set_mode [lindex $::env(STA_MODES) 0]
}
