set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reports $::env(REPORTS_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : [file rootname [file tail $::env(OUT)]]}]

proc area {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# CELLS BY KIND
set tile_box [[$block findInst u_tile0] getBBox]
set row_bottom [$tile_box yMin]
set row_top [$tile_box yMax]
proc strip {box} {
  global row_bottom row_top
  return [expr {[$box yMin] >= $row_top ? "north" : ([$box yMax] <= $row_bottom ? "south" : "side")}]
}

set counts [dict create logic 0 tap 0 tie 0 port_buffer 0 macro 0]
set strip_cells [dict create south 0.0 north 0.0 side 0.0]
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    dict incr counts macro
    set macros [expr {$macros + [area $box]}]
    continue
  }
  set kind logic
  if {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match TIE* [$master getName]]} {
    set kind tie
  } elseif {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
    set kind port_buffer
  }
  dict incr counts $kind
  set strip [strip $box]
  dict set strip_cells $strip [expr {[dict get $strip_cells $strip] + [area $box]}]
}

# STRIP UTILIZATION
# Cells, taps and ties over the area of the rows, which leaves out the memories and halos.
# The side margins beside the tile row count apart.
set row_area [dict create south 0.0 north 0.0 side 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip [strip $box]
  dict set row_area $strip [expr {[dict get $row_area $strip] + [area $box]}]
}

set handle [open $reports/$stage.summary.txt w]
set own [expr {[dict get $counts logic] + [dict get $counts tie] + [dict get $counts port_buffer]}]
puts $handle "cells of the top: $own (logic [dict get $counts logic], ties [dict get $counts tie], port buffers [dict get $counts port_buffer]), taps [dict get $counts tap], macros [dict get $counts macro]"
foreach strip {south north side} {
  set rows [dict get $row_area $strip]
  puts $handle [format "%s rows: cells %.1f um2 on %.1f um2, %.1f%%" $strip \
    [dict get $strip_cells $strip] $rows [expr {100.0 * [dict get $strip_cells $strip] / $rows}]]
}
set core_cells [tcl::mathop::+ {*}[dict values $strip_cells]]
puts $handle [format "core: %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" [area $core] \
  $core_cells $macros [expr {100.0 * ($core_cells + $macros) / [area $core]}]]

# TIMING
# Paths from tile to tile run through the tiles' abstracts and belong to the row, so the
# summary gives the top's own paths apart: those that start or end in the top's cells, the
# payload memories or its ports.
proc path_class {path_end} {
  set tile_ends 0
  foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[string match u_tile* [get_full_name $end]]} {
      incr tile_ends
    }
  }
  return [expr {$tile_ends == 2 ? "row" : "top"}]
}

set scenes [sta::scenes]
set slow [lindex $scenes 0]
set fast [lindex $scenes [expr {[llength $::env(STA_CORNERS)] - 1}]]
foreach scene $scenes {
  puts $handle [format "%s setup: worst slack %.1f ps, total negative slack %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]]
  puts $handle [format "%s hold: worst slack %.1f ps, total negative slack %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
}

set top_paths {}
foreach scene $scenes {
  foreach delay {max min} {
    set worst [dict create top {} row {}]
    set failing [dict create top 0 row 0]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set class [path_class $path_end]
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        dict incr failing $class
      }
      if {[dict get $worst $class] eq ""} {
        dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
      if {$class eq "top" && $scene eq $slow && $delay eq "max" && [llength $top_paths] < 10} {
        lappend top_paths [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
      }
    }
    if {$delay eq "max" && [dict get $worst top] ne ""} {
      set ::top_setup_wns($scene) [lindex [dict get $worst top] 0]
    }
    foreach class {top row} {
      if {[dict get $worst $class] ne ""} {
        lassign [dict get $worst $class] slack from to
        puts $handle [format "%s %s, %s paths: worst slack %.1f ps (%s to %s), %d endpoints failing" \
          $scene [expr {$delay eq "max" ? "setup" : "hold"}] $class $slack $from $to [dict get $failing $class]]
      }
    }
  }
}

# SLVT SHARE
lassign [slvt_share] cells slvt
puts $handle [format "SLVT: %d of %d cells, %.1f%%" [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}]]
close $handle
puts [exec cat $reports/$stage.summary.txt]

set handle [open $reports/$stage.setup_top.txt w]
close $handle
foreach pair $top_paths {
  lassign $pair from to
  report_checks -scenes $slow -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1 \
    >> $reports/$stage.setup_top.txt
}
report_checks -scenes $slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/$stage.setup.txt
report_checks -scenes $slow -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 \
  > $reports/$stage.setup_ends.txt
foreach scene $scenes {
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/$stage.hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
