# HOLD PADDING ON FAILING SETUP PATHS
# Hold repair pads for the earliest arrival at the fast corner, but it pads on estimated
# parasitics and works one endpoint at a time, so delay cells on shared branches often hold
# more than any of their endpoints needs, at three times their fast delay at the slow corner.
# Each delay cell on a path that fails setup is swapped for the fastest hold cell that still
# keeps every path through it at least the margin clear of hold, at every scene.
proc trim_hold_padding {cells margin} {
  set ladder {}
  foreach name $cells {
    set lib_cell [lindex [get_lib_cells */$name] 0]
    if {$lib_cell ne ""} {
      lappend ladder $lib_cell
    }
  }

  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set master [get_property $inst ref_name]
    set rung [lsearch -exact $cells $master]
    if {$rung <= 0} {
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup eq "" || $setup >= 0} {
      continue
    }
    lappend candidates [list $setup $inst $rung]
  }

  set trimmed 0
  set gained 0.0
  foreach entry [lsort -real -index 0 $candidates] {
    lassign $entry setup inst rung
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set original [lindex $ladder $rung]
    set before [get_property $output slack_max]
    if {$before >= 0} {
      continue
    }
    foreach lib_cell [lrange $ladder 0 [expr {$rung - 1}]] {
      replace_cell $inst $lib_cell
      set hold [get_property $output slack_min]
      if {$hold ne "" && $hold >= $margin} {
        incr trimmed
        set gained [expr {$gained + [get_property $output slack_max] - $before}]
        break
      }
      replace_cell $inst $original
    }
  }
  puts "hold trim: [llength $candidates] delay cells on failing setup paths, $trimmed swapped for faster cells,\
    [format %.1f $gained] ps of setup slack gained in all"
}
