# REGISTER CLOCK ARRIVALS
# The spread of the clock's arrival over the registers at each corner, from the same
# measurement as the port budgets. Clock gates are no registers here.
proc report_clock_spread {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    puts "clock: no propagated arrival"
    return
  }
  set by_corner [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner time} $corners {
      dict lappend by_corner $corner $time
    }
  }
  dict for {corner times} $by_corner {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock: %s registers %d, arrival mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" $corner \
      [llength $times] [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
  }
}
