# LATER ECO PASSES
# The second and third passes read a database that an earlier pass has changed and routed
# again. Their repairs run in the global router's incremental mode on routes that it loads
# from the database's guides. In make signoff of 1052013 the second pass stopped at the first
# step of its setup repair with RSZ-0074: the loaded global route of net6733 reached 1 of the 3
# pins beyond its driver place6734/Y, on a net that neither pass had changed. Routing every net
# globally anew instead made the session time every net on its global route rather than on its
# extracted wires (the repair then found no setup violation where the extracted routes read
# -5.9 ps), so only the net named in the error is routed again: one of its loads is taken off
# and put back, which makes the incremental router route that net afresh and the timer estimate
# it from that route, as for a net that the repair edits. The repair then runs again from where
# it stopped, for at most 20 nets. Any other error stops the stage, as before.
rename repair_timing eco_repair_timing_once
proc repair_timing {args} {
  set block [ord::get_db_block]
  set refreshed {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {eco_repair_timing_once {*}$args} message]
    set repair_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set line [lsearch -inline [split $repair_log "\n"] *RSZ-0074*]
    if {![string match *RSZ-0074* $message] || ![regexp {and net '([^']+)'} $line -> name]} {
      error $message
    }
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL" || $name in $refreshed || [llength $refreshed] >= 20} {
      error "eco: RSZ-0074 on net $name, which cannot be routed again here: $line"
    }
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "eco: RSZ-0074 on net $name, which has no load to take off: $line"
    }
    $load disconnect
    $load connect $net
    lappend refreshed $name
    puts "eco: repair stopped with RSZ-0074 on net $name; [[$load getInst] getName]/[[$load getMTerm] getName] taken off and put back, so that the net is routed again"
  }
}
source flow/iex_cluster/eco.tcl
