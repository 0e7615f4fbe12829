source flow/common/libs.tcl
source flow/common/feedthrough.tcl
read_db $::env(IN)
read_modes
source $::env(SETRC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair buffers stay LVT here, and SLVT is left to timing repair. The platform bars the
# *x1p* and *xp* cells.
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/common/stitch.tcl

# PORT BUFFERS
# Every port gets a buffer. The larger buffer on crossings drives the wire across the tile and
# takes the channel with little delay.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffers come out by hand, because remove_buffers weighs each removal against the loads and
# keeps some of those named, and leaves the buffers of ports in place. The loads of the
# buffer's output net move to its input net.
proc bypass_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The synthesis buffers that the floorplan kept for output ports now feed only a port buffer
# each, and come out.
set port_feeds {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(input|output)} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]}}]
    if {[llength $loads] && [llength [lsearch -all -inline -not -regexp $loads {^output}]] == 0} {
      lappend port_feeds $name
    }
  }
}
foreach name $port_feeds {
  bypass_buffer [[ord::get_db_block] findInst $name]
}
puts "ports: [llength $port_feeds] synthesis buffers in front of output buffers removed"
set crossing_buffer [lindex [get_lib_cells */$::env(CROSSING_BUFFER)] 0]
set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![regexp {^[ew]_} $name] || [regexp {^[ew]_scan} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] $crossing_buffer
      incr resized
    }
  }
}
puts "ports: $resized crossing buffers are $::env(CROSSING_BUFFER)"

# PASSING HOPS
# A hop that passes the tile keeps its output buffer alone, which drives the channel and the
# next tile's wire up to its own output buffer. One buffer a pitch instead of two takes about a
# third off the pitch. Every buffer between the input pin and the output buffer comes out,
# with those that placement added, and the loads on the way move to the input pin's net.
proc drives_output_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return 1
        }
      }
    }
  }
  return 0
}

proc reaches_output_buffer {inst depth} {
  if {![string match BUF* [[$inst getMaster] getName]] || $depth > 8} {
    return 0
  }
  if {[drives_output_port $inst]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [reaches_output_buffer [$load getInst] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set passing 0
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {![regexp {^[ew]_} $name] || [regexp {^[ew]_scan} $name] || [$bterm getIoType] ne "INPUT"
      || $port_net eq "NULL"} {
    continue
  }
  set found 1
  set hops 0
  while {$found} {
    set found 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![drives_output_port $inst] && [reaches_output_buffer $inst 0]} {
        bypass_buffer $inst
        incr removed
        set found 1
        set hops 1
        break
      }
    }
  }
  incr passing $hops
}
puts "ports: $removed buffers removed on $passing passing hops"

# FEEDTHROUGH BRANCHES
split_feedthrough_branches $::env(BRANCH_BUFFER) [lindex [sta::scenes] 0]

# ELECTRICAL REPAIR
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set stage 4_1_global
source flow/common/timing_report.tcl
report_feedthroughs [lindex [sta::scenes] 0]

write_db $::env(OUT)
