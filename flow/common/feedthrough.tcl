# CROSSINGS
# Each crossing by name, with the edge it enters and the edge it leaves by. Every crossing
# passes its west or east hop h on as hop h + 1 with port buffers only.
set crossings {
  add_carry w e  add_sign w e  gate_sign w e  shamt w e  shift_lo w e
  look w e  word_sign w e  cmp e w  shift_hi e w
}

# Tile 1's carry in to its sign out is a real path through the tile and gets its own branch.
set through_paths {
  w_add_carry e_add_sign
}

# Paths through the starting tile that set a crossing's departure: tile 1's carry to its
# narrow sign, and tile 3's lookahead pairs to its word sign.
set departure_paths {
  w_add_carry e_add_sign
  w_look e_word_sign
}

# Pins of the paths from one group of input ports to one group of output ports.
proc feedthrough_pins {inputs outputs scene} {
  set pins [dict create]
  foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay max -scenes $scene \
                      -group_path_count 10000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    foreach point [get_property $path_end points] {
      dict set pins [get_full_name [get_property $point pin]] 1
    }
  }
  return $pins
}

proc driver_net {driver} {
  if {[sta::object_type $driver] eq "Port"} {
    return [get_nets [get_full_name $driver]]
  }
  return [get_nets -of_objects $driver]
}

# FEEDTHROUGH BRANCHES
# A net on a crossing's way from its input pin to its output pin that also loads the tile's
# own logic hands those loads to a branch buffer. Hold repair pads the first driver that has
# failing loads, so without the branch every passing tile of the row would carry the padding
# of the tile's own registers.
proc split_feedthrough_branches {buffer scene} {
  set pairs {}
  foreach {crossing from to} $::crossings {
    lappend pairs ${from}_${crossing} ${to}_${crossing}
  }
  lappend pairs {*}$::through_paths

  set path_pins [dict create]
  foreach {input output} $pairs {
    set pins [feedthrough_pins [get_ports -quiet ${input}[*]] [get_ports -quiet ${output}[*]] $scene]
    set path_pins [dict merge $path_pins $pins]
  }

  # A passing hop without an input buffer starts at its port, which drives the branch as well.
  set drivers {}
  dict for {name unused} $path_pins {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } elseif {$pin eq "" && [get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "input"} {
      lappend drivers [get_ports $name]
    }
  }

  # insert_buffer warns when a branch has a single load, and buffers it all the same.
  suppress_message RSZ 69
  set cell [lindex [get_lib_cells */$buffer] 0]
  set split 0
  set moved 0
  foreach driver $drivers {
    set net [driver_net $driver]
    set branch {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![dict exists $path_pins [get_full_name $load]]} {
        lappend branch $load
      }
    }
    if {[llength $branch] == 0} {
      continue
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $branch \
      -buffer_name feedthrough_branch_$split -net_name feedthrough_branch_net_$split
    incr split
    incr moved [llength $branch]
  }
  puts "feedthrough: [llength $drivers] drivers on crossing paths, $split branch buffers ($buffer) for $moved loads"

  # The gates between the port buffers drive the wire to the output buffer on their own once
  # the branch is off, so a single-drive gate goes to its double-drive twin.
  set sized 0
  foreach driver $drivers {
    if {[sta::object_type $driver] eq "Port"} {
      continue
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match BUF* $master] || ![regexp {^(.*)x1_(ASAP7_75t_.*)$} $master -> base flavour]} {
      continue
    }
    set stronger [get_lib_cells -quiet */${base}x2_$flavour]
    if {[llength $stronger] == 0} {
      continue
    }
    replace_cell [get_cells -of_objects $driver] [lindex $stronger 0]
    incr sized
  }
  puts "feedthrough: $sized gates on crossing paths to double drive"

  # Electrical repair would otherwise buffer these nets again and hang the crossing behind the
  # branch, and hold repair could pad them.
  set nets [lsort -unique [lmap driver $drivers {get_full_name [driver_net $driver]}]]
  set_dont_touch [get_nets $nets]
  puts "feedthrough: [llength $nets] crossing nets kept from repair"
}

# FEEDTHROUGH DELAY
# The worst delay from each crossing's input pins to the pins of the same name on the far edge,
# pin to pin at the slow scene, with the output load of the constraints. Hold buffers are the
# RVT ones that hold repair alone may use, and none should sit on these paths.
proc report_feedthroughs {scene} {
  set hold_buffers [expr {[info exists ::env(HOLD_BUFFERS)] ? $::env(HOLD_BUFFERS) : {}}]
  set worst_all 0
  set padded [dict create]
  foreach {crossing from to} $::crossings {
    set worst 0
    set count 0
    foreach path_end [find_timing_paths -from [get_ports ${from}_${crossing}[*]] -to [get_ports ${to}_${crossing}[*]] \
                        -path_delay max -scenes $scene -group_path_count 10000 -endpoint_path_count 1] {
      set points [get_property $path_end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set worst [expr {max($worst, $delay)}]
      incr count
      foreach point $points {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $hold_buffers} {
          dict set padded [get_full_name $cell] $crossing
        }
      }
    }
    puts "feedthrough: ${from}_$crossing to ${to}_$crossing, $count paths, worst [format %.1f $worst] ps"
    set worst_all [expr {max($worst_all, $worst)}]
  }
  set where [lsort -unique [dict values $padded]]
  puts "feedthrough: [dict size $padded] hold buffers on port-to-port paths[expr {[llength $where] ? " ([join $where {, }])" : ""}]"
  report_crossing_budgets $scene
  return $worst_all
}

# CROSSING BUDGETS
# Measured against the mean clock arrival at the slow scene: the latest departure from the
# tile's registers at each crossing's output pins, and the latest arrival at its input pins
# that the registers behind them still accept. Both leave out the setup uncertainty and are
# the figures from which the budgets of the constraints are derived.
proc report_crossing_budgets {scene} {
  set latency [mean_clock_arrival clk $scene]
  set uncertainty 30
  foreach {crossing from to} $::crossings {
    set departure none
    foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [get_ports ${to}_${crossing}[*]] \
                        -path_delay max -scenes $scene -group_path_count 1] {
      set departure [format %.1f [expr {[get_property [lindex [get_property $path_end points] end] arrival] - $latency}]]
    }
    # Each hop has an arrival of its own, so the pin with the least slack is named with it.
    set latest none
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports ${from}_${crossing}[*]] -to [all_registers -data_pins] \
                        -path_delay max -scenes $scene -group_path_count 1] {
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set latest [format %.1f [expr {$start - $latency + [get_property $path_end slack] + $uncertainty}]]
      set worst [format " at %s, slack %.1f ps" [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
    }
    puts "budget: $crossing departs by $departure ps, accepted until $latest ps$worst"
  }
  foreach {input output} $::departure_paths {
    set worst none
    foreach path_end [find_timing_paths -from [get_ports ${input}[*]] -to [get_ports ${output}[*]] \
                        -path_delay max -scenes $scene -group_path_count 1] {
      set points [get_property $path_end points]
      set worst [format %.1f [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
    }
    puts "budget: $input to $output takes $worst ps"
  }
}
