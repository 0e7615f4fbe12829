set corner $::env(CORNER)
set task $::env(TASK)
set result $::env(RESULT)
set tiles 8

proc finish {ok text} {
  set line "[expr {$ok ? {PASS} : {FAIL}}] $::task $::corner: $text"
  puts $line
  set file [open $::result w]
  puts $file $line
  close $file
  exit [expr {$ok ? 0 : 1}]
}

# The ASAP7 Liberty files set the time unit to 1 ps.
proc ps {time} {
  return [expr {[string is double -strict $time] ? [format %.1f $time] : $time}]
}

# INPUTS
set spefs [list $::env(CLUSTER_SPEF) $::env(TILE_SPEF)]
set missing {}
foreach file [concat $::env(LIBS_$corner) $::env(PAYLOAD_LIB) $::env(CLUSTER_NETLIST) $::env(TILE_NETLIST) $spefs $::env(CLUSTER_SDC)] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  finish 0 "missing [join $missing {, }]"
}

foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_liberty $::env(PAYLOAD_LIB)

# FLAT DESIGN
# The tile netlist defines iex_tile, so every u_tileN links to its gates. The tile's own
# Liberty view is never read.
proc link_flat {} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(CLUSTER_NETLIST)
  link_design iex_cluster
  if {[llength [get_cells -quiet u_tile0/*]] == 0} {
    finish 0 "u_tile0 did not link to the tile netlist"
  }
}

# CLOCK GATES HELD OPEN
# The position straps hold the operand gates of tiles 0 and 1 open, and OpenSTA would pass no
# clock through them (flow/common/held_open_gates.tcl). The design is linked once to find the
# enables held at 1, and once more with them detached.
source flow/common/held_open_gates.tcl
link_flat
read_sdc $::env(CLUSTER_SDC)
set held_open [held_open_enables]
link_flat
detach_enables $held_open
puts "clock gates held open by constants, enables detached: [llength $held_open]"
foreach name $held_open {
  puts "  $name"
}

sta::redirect_string_begin
read_spef $::env(CLUSTER_SPEF)
for {set k 0} {$k < $tiles} {incr k} {
  read_spef -path u_tile$k $::env(TILE_SPEF)
}
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^Warning} $spef_log]

set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# UNCLOCKED REGISTERS AND UNCONSTRAINED ENDPOINTS
# Every register must have a clock and every endpoint a constraint, or the paths through them
# are never judged. The detached enables of the gates held open are the only endpoints allowed
# to go without one. check_setup lists the pins under each of its warnings.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unclocked {}
set unconstrained {}
set section ""
foreach line [split $setup_log "\n"] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ unclocked register} $text]} {
    set section unclocked
  } elseif {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoint} $text]} {
    set section unconstrained
  } elseif {$section ne "" && [string match "  *" $line]} {
    if {$section eq "unconstrained" && [lsearch -exact $held_open $text] >= 0} {
      continue
    }
    lappend $section $text
  } else {
    finish 0 "unread line from check_setup: $text"
  }
}
# check_setup does not count a register whose clock is stopped by a disabled arc, so every
# register's clock pin must also have an arrival.
foreach pin [all_registers -clock_pins] {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {!(([string is double -strict $rise] && abs($rise) < 1e6) || ([string is double -strict $fall] && abs($fall) < 1e6))} {
    lappend unclocked "no clock arrival: [get_full_name $pin]"
  }
}
if {[llength $unclocked] || [llength $unconstrained]} {
  foreach name [concat [lrange $unclocked 0 9] [lrange $unconstrained 0 9]] {
    puts "check_setup: $name"
  }
  finish 0 "[llength $unclocked] unclocked register pins and [llength $unconstrained] unconstrained endpoints\
    (first: [lindex [concat $unclocked $unconstrained] 0]; [llength $held_open] clock gates held open, enables detached)"
}
puts "check_setup: every register clocked and every endpoint constrained; [llength $held_open] clock gates held open, enables detached"

# Every driver whose net has a load must carry parasitics from one of the SPEF files. The
# drivers left without them drive nothing (the tree builder's dummy loads, unused outputs,
# tie cells and unread input bits), and the check counts them apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_log [sta::redirect_string_end]
set unannotated 0
set unloaded 0
set unread {}
foreach line [split $annotation_log "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unread $name
    continue
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      incr loads
    }
    foreach load [get_ports -quiet -of_objects $net -filter "direction==output"] {
      incr loads
    }
  }
  if {$loads > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated driver with $loads loads: $name"
    }
  } else {
    incr unloaded
  }
}
if {[llength $unread]} {
  finish 0 "unread line in the annotation report: [lindex $unread 0]"
}
if {$unannotated > 0} {
  finish 0 "$unannotated drivers with loads have no parasitics"
}
puts "annotation: every loaded driver annotated; $unloaded drivers without loads and without parasitics"

# REGISTERS BY TILE
# Index 8 holds the top's own registers.
for {set index 0} {$index <= $tiles} {incr index} {
  set registers($index) {}
}
foreach cell [all_registers -cells -edge_triggered] {
  set index [expr {[regexp {^u_tile([0-7])/} [get_full_name $cell] -> k] ? $k : $tiles}]
  lappend registers($index) $cell
}

proc tile_of {pin} {
  return [expr {[regexp {^u_tile([0-7])/} [get_full_name $pin] -> k] ? $k : ""}]
}

if {$task eq "flat-timing"} {
  set report [open $::env(REPORT) w]
  puts $report "flat timing at $corner, $spef_warnings SPEF warnings"
  set path_file $::env(REPORT).paths
  close [open $path_file w]
  sta::set_report_path_format full_clock_expanded

  # TILE-TO-TILE PATHS
  # Every path that leaves a tile's register through a tile input pin and ends at a register
  # of another tile, with up to four paths to each endpoint. Those from a tile back to
  # itself through the top are left out.
  set tile_registers {}
  for {set k 0} {$k < $tiles} {incr k} {
    lappend tile_registers {*}$registers($k)
  }
  set tile_inputs [get_pins -quiet -filter "direction == input" u_tile*/*]
  set tile_inputs [lsearch -all -inline -not -regexp [lmap pin $tile_inputs {get_full_name $pin}] {/clk$}]
  set pairs 0
  foreach side {max min} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [dict create]
    set count [dict create]
    set worst_path [dict create]
    foreach path_end [find_timing_paths -from $tile_registers -through [get_pins $tile_inputs] -to $tile_registers \
                        -path_delay $side -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set k [tile_of [get_property $path_end startpoint]]
      set j [tile_of [get_property $path_end endpoint]]
      if {$k eq "" || $j eq "" || $k == $j} {
        continue
      }
      set slack [get_property $path_end slack]
      if {![dict exists $worst $k,$j] || $slack < [dict get $worst $k,$j]} {
        dict set worst $k,$j $slack
        dict set worst_path $k,$j $path_end
      }
      dict incr count $k,$j
    }
    set slacks {}
    foreach pair [lsort -dictionary [dict keys $worst]] {
      lassign [split $pair ,] k j
      puts $report [format "%-6s u_tile%d -> u_tile%d  paths %6d  worst slack %8s ps" \
                      $name $k $j [dict get $count $pair] [ps [dict get $worst $pair]]]
      lappend slacks [dict get $worst $pair]
    }
    set pairs [expr {max($pairs, [dict size $worst])}]
    set tile_slack($side) [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]

    # Path ends are valid only until the next search, so each side is reported at once.
    sta::redirect_file_append_begin $path_file
    sta::report_path_ends [dict values $worst_path]
    sta::redirect_file_end
  }

  # WORST OVERALL
  # find_timing_paths gives the worst path of each path group, in the order of the groups.
  proc worst_path_end {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args] {
      if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    return $worst
  }
  foreach side {max min} {
    set path_end [worst_path_end -path_delay $side]
    if {$path_end eq ""} {
      set overall($side) "none"
      set where($side) ""
      continue
    }
    set overall($side) [get_property $path_end slack]
    set where($side) [get_full_name [get_property $path_end endpoint]]
    sta::redirect_file_append_begin $path_file
    sta::report_path_ends [list $path_end]
    sta::redirect_file_end
  }
  puts $report "worst overall: setup [ps $overall(max)] ps at $where(max), hold [ps $overall(min)] ps at $where(min)"

  # FABRIC CLOCK
  # Every path captured on hclk, the AHB-Lite port's clock.
  foreach side {max min} {
    set path_end [worst_path_end -path_delay $side -to [get_clocks hclk]]
    if {$path_end eq ""} {
      set hclk_slack($side) "none"
      set hclk_where($side) ""
      continue
    }
    set hclk_slack($side) [get_property $path_end slack]
    set hclk_where($side) [get_full_name [get_property $path_end endpoint]]
    sta::redirect_file_append_begin $path_file
    sta::report_path_ends [list $path_end]
    sta::redirect_file_end
  }
  puts $report "hclk: setup [ps $hclk_slack(max)] ps at $hclk_where(max), hold [ps $hclk_slack(min)] ps at $hclk_where(min)"
  close $report

  set ok [expr {$pairs > 0}]
  foreach value [list $tile_slack(max) $tile_slack(min) $overall(max) $overall(min) $hclk_slack(max) $hclk_slack(min)] {
    if {![string is double -strict $value] || $value < 0} {
      set ok 0
    }
  }
  finish $ok "tile-to-tile setup [ps $tile_slack(max)] ps, hold [ps $tile_slack(min)] ps over $pairs pairs of tiles;\
    overall setup [ps $overall(max)] ps at $where(max), hold [ps $overall(min)] ps at $where(min);\
    hclk setup [ps $hclk_slack(max)] ps, hold [ps $hclk_slack(min)] ps (limit 0; $spef_warnings SPEF warnings)"
}

if {$task eq "skew"} {
  # CLOCK ARRIVALS
  # The late arrival of the rising edge at each flop's clock pin, from the clk port. The clock
  # gates held open by constants (the operand gates of tiles 0 and 1) have their enables
  # detached above, so their registers are counted with the rest.
  # The skew that is judged is the one that the specification names: across all tiles'
  # registers (limit 100 ps, target 40 ps). The top's own flip-flops and its payload memories,
  # which the top clocks ahead of its flip-flops on purpose for their read paths, are reported
  # beside it, with the skew that each would add, and are not judged.
  set report [open $::env(REPORT) w]
  set tile_arrivals {}
  set summary {}
  set unclocked 0
  for {set index 0} {$index <= $tiles} {incr index} {
    set pins($index) {}
  }
  set memory_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    set k [tile_of $pin]
    if {$k eq "" && [regexp {u_payload_ram\.u_memory/} [get_full_name $pin]]} {
      lappend memory_pins $pin
      continue
    }
    lappend pins([expr {$k eq "" ? $tiles : $k}]) $pin
  }
  proc arrivals_of {pins} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      } else {
        incr ::unclocked
      }
    }
    return $arrivals
  }
  for {set index 0} {$index <= $tiles} {incr index} {
    set arrivals [arrivals_of $pins($index)]
    set name [expr {$index < $tiles ? "u_tile$index" : "top"}]
    if {![llength $arrivals]} {
      puts $report "$name: no clock arrivals"
      finish 0 "$name has no register with a clk arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s registers %6d  mean %7s ps  min %7s ps  max %7s ps  skew %6s ps" \
                    $name [llength $arrivals] [ps $mean] [ps $least] [ps $most] [ps [expr {$most - $least}]]]
    lappend summary "$name [ps $mean]"
    if {$index < $tiles} {
      set tile_arrivals [concat $tile_arrivals $arrivals]
    } else {
      set top_arrivals $arrivals
    }
  }
  # The top's earliest and latest flip-flops and its memories, by name, for the reader.
  set named {}
  foreach pin [concat $pins($tiles) $memory_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend named [list $arrival [get_full_name $pin]]
    }
  }
  set named [lsort -real -index 0 $named]
  foreach entry [concat [lrange $named 0 9] [lrange $named end-9 end]] {
    puts $report [format "  top pin %-60s %7s ps" [lindex $entry 1] [ps [lindex $entry 0]]]
  }
  set memory_arrivals [arrivals_of $memory_pins]
  if {[llength $memory_arrivals] != 4} {
    finish 0 "found [llength $memory_arrivals] payload memory clock arrivals, not 4"
  }
  set skew [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]
  set with_top [concat $tile_arrivals $top_arrivals]
  set skew_top [expr {[tcl::mathfunc::max {*}$with_top] - [tcl::mathfunc::min {*}$with_top]}]
  set with_memories [concat $with_top $memory_arrivals]
  set skew_memories [expr {[tcl::mathfunc::max {*}$with_memories] - [tcl::mathfunc::min {*}$with_memories]}]
  puts $report "all tiles' registers: [llength $tile_arrivals], skew [ps $skew] ps (judged); $unclocked without an arrival"
  puts $report "with the top's flip-flops: [llength $with_top], skew [ps $skew_top] ps (not judged)"
  puts $report "with the payload memories as well: [llength $with_memories], skew [ps $skew_memories] ps (not judged)"
  close $report
  finish [expr {$skew <= 100 && $unclocked == 0}] "clk skew [ps $skew] ps over all [llength $tile_arrivals] tile registers (limit 100,\
    target 40; $unclocked without an arrival); with the top's flip-flops [ps $skew_top] ps, with its payload\
    memories [ps $skew_memories] ps (not judged); mean insertion [join $summary {, }] ps"
}

finish 0 "unknown task $task"
