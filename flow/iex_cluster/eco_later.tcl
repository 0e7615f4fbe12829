# LATER ECO PASSES
# The second and third passes repair a database that an earlier pass has routed again, on global
# routes that the incremental router loads from its guides. When a repair stops because such a
# route does not reach every pin of a net (RSZ-0074), one load of that net is taken off and put
# back, so that the router routes the net afresh, and the repair runs again; at most 20 nets,
# and any other error stops the stage. Routing every net anew instead would time every net on
# its global route rather than on its extracted wires. Setup repair here also removes no buffer:
# the merged net would be judged without its wire, as the first pass's notes say of new nets,
# and the removal move builds its estimate from those loaded routes without the check that
# raises RSZ-0074 (it stopped a second pass with a segmentation fault in stitchTrees).
rename repair_timing eco_repair_timing_once
proc repair_timing {args} {
  set block [ord::get_db_block]
  set refreshed {}
  while {1} {
    utl::teeStringBegin
    set options $args
    if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
      lappend options -skip_buffer_removal
    }
    set failed [catch {eco_repair_timing_once {*}$options} message]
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
