# SLVT SHARE
# Counts logic cells by flavour. Above the limit, the SLVT cells with the most setup slack at
# any scene go back to LVT until the share is met, so SLVT stays on the worst paths.
proc slvt_share {} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $cells $slvt]
}

proc limit_slvt {limit} {
  lassign [slvt_share] cells slvt
  set allowed [expr {int(floor($limit / 100.0 * $cells))}]
  set excess [expr {[llength $slvt] - $allowed}]
  puts "slvt: [llength $slvt] of $cells cells ([format %.1f [expr {100.0 * [llength $slvt] / $cells}]]%), limit $limit%"
  if {$excess <= 0} {
    return
  }

  set ranked {}
  foreach inst $slvt {
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    lappend ranked [list $worst $inst]
  }

  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    set lvt [string range [[$inst getMaster] getName] 0 end-2]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$lvt] 0]
    incr swapped
  }
  lassign [slvt_share] cells slvt
  puts "slvt: $swapped cells back to LVT, [llength $slvt] of $cells cells ([format %.1f [expr {100.0 * [llength $slvt] / $cells}]]%) left"
}

# SLVT ON FAILING PATHS
# repair_timing updates all arrivals and requireds after every move, which takes hours here.
# Instead, the LVT cells on the worst path to each failing endpoint go to SLVT, worst path
# first, in rounds until the paths pass or the share is used up.
proc speed_up_failing_paths {limit rounds} {
  set swapped_total 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [slvt_share] cells slvt
    set room [expr {int(floor($limit / 100.0 * $cells)) - [llength $slvt]}]
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {$room <= 0 || [llength $paths] == 0} {
      break
    }
    # Names first: a swap invalidates the path ends.
    set names {}
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash > 0} {
          lappend names [string range $name 0 [expr {$slash - 1}]]
        }
      }
    }
    set seen [dict create]
    set swapped 0
    foreach inst_name $names {
      if {$swapped >= $room} {
        break
      }
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      set master [get_property [lindex [get_lib_cells -of_objects [get_cells $inst_name]] 0] name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $faster] == 0} {
        continue
      }
      replace_cell [get_cells $inst_name] [lindex $faster 0]
      incr swapped
    }
    incr swapped_total $swapped
    puts "slvt: round $round, [llength $paths] failing endpoints, $swapped cells to SLVT"
    if {$swapped == 0} {
      break
    }
  }
  return $swapped_total
}
