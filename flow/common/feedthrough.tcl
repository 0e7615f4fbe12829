# FEEDTHROUGH DELAY
# The worst delay from each crossing's input pins to the pins of the same name on the far edge,
# pin to pin at the slow scene, with the output load of the constraints.
proc report_feedthroughs {scene} {
  set worst_all 0
  foreach {crossing from to} {
    add_carry w e  add_sign w e  gate_sign w e  shamt w e  shift_lo w e
    look w e  word_sign w e  cmp e w  shift_hi e w
  } {
    set worst 0
    set count 0
    foreach path_end [find_timing_paths -from [get_ports ${from}_${crossing}[*]] -to [get_ports ${to}_${crossing}[*]] \
                        -path_delay max -scenes $scene -group_path_count 10000 -endpoint_path_count 1] {
      set points [get_property $path_end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set worst [expr {max($worst, $delay)}]
      incr count
    }
    puts "feedthrough: ${from}_$crossing to ${to}_$crossing, $count paths, worst [format %.1f $worst] ps"
    set worst_all [expr {max($worst_all, $worst)}]
  }
  return $worst_all
}
