read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_list {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}

# SETTINGS
set settings {}
foreach name {CORE_UTILIZATION CORE_GROWTH CORE_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              PDN_PIN_LAYER SCAN_CHAINS SCAN_IN SCAN_OUT LOCKUP_CELL NORTH_LAYERS SIDE_LAYERS PIN_TRACK_STEP} {
  if {[info exists ::env($name)]} {
    lappend settings "[quoted $name]: [quoted $::env($name)]"
  }
}
lappend lines "\"settings\": {[join $settings {, }]}"
lappend lines "\"design\": [quoted [$block getName]]"
lappend lines "\"die\": [box_list $die]"
lappend lines "\"core\": [box_list $core]"

# CELLS
set cell_area 0.0
set tap_area 0.0
set cells 0
set outside_core 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      lappend pins [box_list [$iterm getBBox]]
    }
    lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]], \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]], \"box\": [box_list [$inst getBBox]], \"pins\": \[[join $pins {, }]\]}"
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside_core
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lappend lines "\"cells\": $cells"
lappend lines "\"cell_area_um2\": [format %.3f $cell_area]"
lappend lines "\"tap_area_um2\": [format %.3f $tap_area]"
lappend lines "\"cells_outside_core\": $outside_core"
lappend lines "\"unplaced\": $unplaced"
lappend lines "\"macros\": \[[join $macros {, }]\]"

# KEEP-OUTS
# Placement blockages, and the standard cells that overlap them.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr inside
    }
  }
  lappend keepouts "{\"box\": [box_list $box], \"cells\": $inside}"
}
lappend lines "\"keepouts\": \[[join $keepouts {, }]\]"

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "{\"name\": [quoted [$bterm getName]], \"type\": [quoted [$bterm getSigType]], \"layer\": [quoted [[$box getTechLayer] getName]], \"box\": [box_list $box]}"
    }
  }
}
lappend lines "\"pins\": \[[join $pins {, }]\]"

# TRACKS
set tracks {}
foreach layer_name {M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set axis [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[llength $axis] > 1 ? [lindex $axis 1] - [lindex $axis 0] : 0}]
  lappend tracks "[quoted $layer_name]: {\"direction\": [quoted [$layer getDirection]], \"pitch\": [um $pitch], \"first\": [um [lindex $axis 0]]}"
}
lappend lines "\"tracks\": {[join $tracks {, }]}"

# SUPPLY WIRES
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {$name ni $supply_layers} {
        lappend supply_layers $name
      }
    }
  }
}
lappend lines "\"supply_layers\": \[[join [lmap name [lsort $supply_layers] {quoted $name}] {, }]\]"

# SCAN CHAINS
# Each chain is followed from its input port through scan inputs, buffers and the lockup
# latch to an output port.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[next_stage [$out getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set chains {}
set chained 0
if {[info exists ::env(SCAN_IN)]} {
  set index 0
  while {[set in_bterm [$block findBTerm $::env(SCAN_IN)\[$index\]]] ne "NULL"} {
    set net [$in_bterm getNet]
    set flops 0
    set latches 0
    set end ""
    set problem ""
    set visited [dict create]
    while {$net ne "NULL" && $problem eq "" && $end eq ""} {
      set stages [next_stage $net]
      set scan_stages [lsearch -all -inline -not -index 0 $stages port]
      if {[llength $scan_stages] == 0} {
        set ports [lsearch -all -inline -index 0 $stages port]
        if {[llength $ports] == 1} {
          set end [[lindex $ports 0 1] getName]
        } else {
          set problem "chain stops without an output port"
        }
        break
      }
      if {[llength $scan_stages] > 1} {
        set problem "chain forks"
        break
      }
      lassign [lindex $scan_stages 0] kind inst
      if {[dict exists $visited [$inst getName]]} {
        set problem "chain loops"
        break
      }
      dict set visited [$inst getName] 1
      if {$kind eq "flop"} {
        incr flops
        set net [[$inst findITerm QN] getNet]
      } else {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
    }
    incr chained $flops
    lappend chains "{\"in\": [quoted [$in_bterm getName]], \"out\": [quoted $end], \"flops\": $flops, \"latches\": $latches, \"problem\": [quoted $problem]}"
    incr index
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    incr scan_flops
  }
}
lappend lines "\"scan_flops\": $scan_flops"
lappend lines "\"chains\": \[[join $chains {, }]\]"

set handle [open $::env(OUT) w]
puts $handle "{\n  [join $lines ",\n  "]\n}"
close $handle
puts "facts: written to $::env(OUT)"
