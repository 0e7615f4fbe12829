# LIBERTY BY CORNER
suppress_message STA 1212
set corners $::env(STA_CORNERS)
if {[llength $corners] > 1} {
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
