# LIBERTY BY CORNER
# With several modes every library is read once, and each mode pairs with each corner in
# read_modes. Otherwise one corner is read plainly, or several by define_corners.
suppress_message STA 1212
set corners $::env(STA_CORNERS)
set modes [expr {[info exists ::env(STA_MODES)] ? $::env(STA_MODES) : {}}]
if {[llength $modes] > 2} {
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty $lib
    }
  }
} elseif {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBS_$corners) {
    read_liberty $lib
  }
}

# MODES
# STA_MODES lists mode and SDC pairs. Each mode is timed at every corner as a scene named
# MODE_CORNER, the first mode at the slow corner first. Called again after the clock tree, it
# reads the constraints anew, so that port budgets follow the tree.
proc read_modes {{again 0}} {
  set modes $::env(STA_MODES)
  if {[llength $modes] == 2} {
    read_sdc [lindex $modes 1]
    return
  }
  foreach {mode sdc} $modes {
    set_mode $mode
    if {!$again} {
      foreach corner $::env(STA_CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_$corner)
      }
    }
    read_sdc $sdc
  }
  set_mode [lindex $modes 0]
}
