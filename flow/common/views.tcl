# LIBERTY VIEWS
# Repairs to what write_timing_model writes, for the tile's and the top's views.

# PORT LOADS
# Take the SDC's port loads out before the model is written, and read the SPEF again, since the
# timer keeps a load that it has timed until then. write_timing_model counts the timed load into
# every arc to an output, and the parent adds its own load through the arc's table: the tile's
# views of tile_route_l carried the 13 fF of each crossing output as 13.1 ps (rise) and 11.3 ps
# (fall) at SS, on top of the real load (run views_fix).
proc drop_port_loads {spef} {
  set_load 0 [all_outputs]
  read_spef $spef
}

# DERATED CHECKS
# write_timing_model leaves the derates out of every arc. The parent derates the view's delays
# but not its setup and hold values, so a check on an input missed the derates of the block's
# own path and clock tree: on the tile's w_look[3] at SS, 42 ps of setup and 27 ps of hold (run
# views_fix). Each setup and hold value takes the difference that the derates make to its
# input's slack, with every clock launching each input at its source, and the paths between
# clocks and to outputs left out. This changes the constraints, so it comes after the model.
proc check_derate_deltas {} {
  set inputs [all_inputs -no_clocks]
  unset_input_delay $inputs
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
    foreach other [all_clocks] {
      if {[get_name $other] ne [get_name $clock]} {
        set_false_path -from $clock -to $other
      }
    }
  }
  set_false_path -to [all_outputs]
  set slacks [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    foreach port $inputs {
      foreach key {max_rise max_fall min_rise min_fall} {
        dict set slacks $state [get_full_name $port] $key [get_property $port slack_$key]
      }
    }
  }
  set deltas [dict create]
  dict for {name keys} [dict get $slacks plain] {
    dict for {key plain} $keys {
      set derated [dict get $slacks derated $name $key]
      # An input without a path of that kind has an infinite slack, and no check to derate.
      if {[catch {expr {$plain - $derated}} delta] || abs($delta) > 1e6} {
        set delta 0.0
      }
      dict set deltas $name $key $delta
    }
  }
  return $deltas
}

# Adds the deltas to the setup and hold values in the model lib, and writes the pin
# capacitances in caps (pin name to fF). Scalar checks only, as write_timing_model writes them.
proc rewrite_view {lib deltas {caps {}}} {
  set file [open $lib]
  set lines [split [read -nonewline $file] \n]
  close $file
  set pin ""
  set side ""
  set edge ""
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*(pin|bus|cell) ?\("?([^")]+)"?\)} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
      set side ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set side ""
    } elseif {[regexp {timing_type : (setup|hold)_(rising|falling)} $line -> check]} {
      set side [expr {$check eq "setup" ? "max" : "min"}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$side ne "" && $template ne "scalar"} {
        error "rewrite_view: $pin has a $template check table, only scalar values are derated"
      }
    } elseif {$side ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set line [format "%s%.5f%s" $head [expr {$value + [dict get $deltas $pin ${side}_$edge]}] $tail]
      incr changed
    } elseif {$side eq "" && [dict exists $caps $pin] && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
      set line [format "%s%.4f;" $head [dict get $caps $pin]]
    }
    lappend out $line
  }
  set file [open $lib w]
  puts $file [join $out \n]
  close $file
  puts "views: $changed setup and hold values derated in [file tail $lib]"
}
