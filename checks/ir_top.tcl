set result $::env(RESULT)
set payload_mw $::env(PAYLOAD_POWER_MW)
set input_activity $::env(INPUT_ACTIVITY)

proc finish {ok text} {
  set line "[expr {$ok ? {PASS} : {FAIL}}] ir-top: $text"
  puts $line
  set file [open $::result w]
  puts $file $line
  close $file
  exit [expr {$ok ? 0 : 1}]
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# INPUTS
foreach path [concat $::env(CLUSTER_ODB) $::env(CLUSTER_SPEF) $::env(LIBS_TT) $::env(TILE_LIB) $::env(PAYLOAD_LIB) $::env(CLUSTER_SDC) \
  $::env(TILE_REPORT) $::env(SOURCES) $::env(LIMITS)] {
  if {![file isfile $path]} {
    finish 0 "missing $path"
  }
}
if {![string is double -strict $payload_mw] || $payload_mw <= 0} {
  finish 0 "PAYLOAD_POWER_MW '$payload_mw' is not a power above zero"
}

# The tile counts with the power figure of its own sign-off report.
if {![regexp {"power_mw":\s*([-+0-9.eE]+)} [read_text $::env(TILE_REPORT)] -> tile_mw]
    || ![string is double -strict $tile_mw] || $tile_mw <= 0} {
  finish 0 "no power_mw above zero in $::env(TILE_REPORT)"
}
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_text $::env(LIMITS)] -> limit_pct]} {
  finish 0 "no ir_drop_pct in $::env(LIMITS)"
}
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} [read_text [lindex $::env(LIBS_TT) 0]] -> supply]} {
  finish 0 "no voltage_map of VDD in [lindex $::env(LIBS_TT) 0]"
}

# The feed points are the [power] sources of the sign-off configuration, which the grid stage
# writes as reports/power_sources.toml.
set sources_text [read_text $::env(SOURCES)]
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*\$" $sources_text -> list]} {
    finish 0 "no sources.$net in $::env(SOURCES)"
  }
  set points($net) [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
  if {[llength $points($net)] == 0 || [llength $points($net)] != 4 * [regexp -all {\[\s*"} $list]} {
    finish 0 "sources.$net in $::env(SOURCES) is not a list of \[layer, x, y\] points"
  }
}

read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_liberty $::env(PAYLOAD_LIB)
read_sdc $::env(CLUSTER_SDC)
read_spef $::env(CLUSTER_SPEF)

# POWER OF THE TOP'S OWN CELLS
# The workload's activity is sign-off's alone. The top's own cells take OpenSTA's propagation
# from the SDC's clocks with INPUT_ACTIVITY at the inputs, on the top's extracted TT parasitics.
# The design's power less its macros and pads is theirs.
set_power_activity -input -activity $input_activity
report_power
set groups [sta::design_power [sta::cmd_scene]]
set own_mw [expr {1000 * ([lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23])}]
set tiles {}
set payloads {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    iex_tile {lappend tiles $inst}
    fakeregfile_64x64 {lappend payloads $inst}
  }
}
if {[llength $tiles] != 8 || [llength $payloads] != 4} {
  finish 0 "[llength $tiles] iex_tile and [llength $payloads] fakeregfile_64x64 instances, where 8 and 4 were expected"
}

# MACRO POWER
# OpenROAD adds the power set here to what OpenSTA finds for the instance, which for a memory
# is its Liberty power of about 4.98 mW. So each macro is set to its figure less that, and the
# memories' currents are measured below.
foreach inst [concat $tiles $payloads] {
  set figure_mw [expr {[$inst getMaster] eq [[lindex $tiles 0] getMaster] ? $tile_mw : $payload_mw}]
  set liberty_mw [expr {1000 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {($figure_mw - $liberty_mw) / 1000.0}]
}

# LAYER RESISTANCE
# The tech LEF states no resistance. The database holds the platform's setRC values per square,
# M7 at 0.401 ohm, and none for M8 and M9, which we give M7's value per square.
set m7 [[$tech findLayer M7] getResistance]
if {$m7 <= 0} {
  finish 0 "M7 has no resistance in $::env(CLUSTER_ODB)"
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7
}

# FEED POINTS
# The solver feeds a net at all of its pins, which are whole M9 straps. Each net's pin becomes
# one square the strap's width at each feed point. The database is not written.
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  set straps {}
  foreach swire [$supply_net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set ports [$supply_net getBTerms]
  if {[llength $ports] == 0} {
    finish 0 "$net has no port in $::env(CLUSTER_ODB)"
  }
  foreach port $ports {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex $ports 0]]
  foreach {match layer x y} $points($net) {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap {}
    foreach box $straps {
      lassign $box x0 y0 x1 y1
      if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set strap $box
      }
    }
    if {$strap eq ""} {
      finish 0 "$net feed point ($layer [expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no M9 strap of $net"
    }
    set half [expr {([lindex $strap 2] - [lindex $strap 0]) / 2}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set prefix [file rootname $::env(REPORT)]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $prefix.$net.voltage.csv \
    -enable_em -em_outfile $prefix.$net.current.csv
}

# WORST POINT OF EACH RAIL
set report [open $::env(REPORT) w]
puts $report [format "supply %.3f V, limit %.2f%% per rail" $supply $limit_pct]
puts $report [format "power: 8 tiles at %.3f mW, 4 payload memories at %.3f mW, own cells %.3f mW (input activity %s)" \
  $tile_mw $payload_mw $own_mw $input_activity]
puts $report "feed points: [expr {[llength $points(VDD)] / 4}] VDD and [expr {[llength $points(VSS)] / 4}] VSS from $::env(SOURCES)"
set passed 1
set texts {}
foreach net {VDD VSS} {
  set file [open $prefix.$net.voltage.csv r]
  gets $file header
  set worst -1.0
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $file
      finish 0 "unparsed line in $prefix.$net.voltage.csv: $line"
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.2f, %.2f)" $inst $x $y]
    }
    incr count
  }
  close $file
  if {$count == 0} {
    finish 0 "no instance voltages in $prefix.$net.voltage.csv"
  }
  set pct [expr {100.0 * $worst / $supply}]
  if {$pct > $limit_pct} {
    set passed 0
  }
  lappend texts [format "%s %.2f%% (%.1f mV) at %s" $net $pct [expr {1000 * $worst}] $where]
  puts $report [format "%s worst drop %.4f%% (%.2f mV) at %s over %d instance pins" $net $pct [expr {1000 * $worst}] $where $count]
}

# CURRENT INTO EACH PAYLOAD MEMORY
# A memory's supply pins are its M4 bars, joined only to the M5 straps over it, so the current
# through the V4 cuts inside its outline is its whole current. The current file gives no sign,
# and current that passes along a bar from one strap to another counts twice, so the lower
# rail's sum is the one judged.
foreach net {VDD VSS} {
  foreach inst $payloads {
    set amps([$inst getName],$net) 0.0
  }
  set file [open $prefix.$net.current.csv r]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {[lsort [list $layer0 $layer1]] ne {M4 M5}} {
      continue
    }
    set x [expr {round($x0 * $dbu)}]
    set y [expr {round($y0 * $dbu)}]
    foreach inst $payloads {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set amps([$inst getName],$net) [expr {$amps([$inst getName],$net) + abs($current)}]
      }
    }
  }
  close $file
}
foreach inst $payloads {
  set name [$inst getName]
  puts $report [format "%s VDD %.3f mA, VSS %.3f mA at %.3f V" $name \
    [expr {1000 * $amps($name,VDD)}] [expr {1000 * $amps($name,VSS)}] $supply]
  set drawn_mw [expr {1000 * min($amps($name,VDD), $amps($name,VSS)) * $supply}]
  if {abs($drawn_mw - $payload_mw) > 0.01 * $payload_mw} {
    close $report
    finish 0 [format "%s draws %.3f mW, not the %.3f mW of PAYLOAD_POWER_MW" $name $drawn_mw $payload_mw]
  }
}
close $report

finish $passed [format "%s, against %.1f%% (memories %.2f mW, tiles %.2f mW, own cells %.2f mW)" \
  [join $texts {, }] $limit_pct $payload_mw $tile_mw $own_mw]
