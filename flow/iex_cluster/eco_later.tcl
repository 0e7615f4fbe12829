# LATER ECO PASSES
# The second and third passes read a database that an earlier pass has changed and routed
# again. Their repairs run in the global router's incremental mode on routes that it loads
# from the database's guides. In make signoff of 1052013 the second pass stopped at the first
# step of its setup repair (RSZ-0074: no global route from place6734/Y to the other pins of
# net6733, found route to 1 pins, expected 3), on a net that neither that pass nor the first had
# changed. So a repair that stops with RSZ-0074 ends the incremental session, the global
# routes of every net are made anew with the global route stage's layer assignment by
# resistance, and the repair runs again from where it stopped, twice at most. Any other error
# stops the stage, as before.
rename repair_timing eco_repair_timing_once
proc repair_timing {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {eco_repair_timing_once {*}$args} message]} {
      return
    }
    if {$attempt >= 3 || ![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: repair_timing $args stopped with $message; global routes made anew (attempt $attempt)"
    global_route -end_incremental -allow_congestion
    global_route -allow_congestion -resistance_aware
    global_route -start_incremental
  }
}
source flow/iex_cluster/eco.tcl
