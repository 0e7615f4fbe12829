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
# A crossing passes a row of tiles through an input and an output buffer in each. The larger
# buffer drives the wire across the tile and takes the channel with little delay, so a pitch
# costs about 60 ps at SS against 83 ps with the smallest.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The synthesis buffers that the floorplan kept for output ports now feed only a port buffer
# each, and come out, so that a crossing keeps two buffers a tile.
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
if {[llength $port_feeds]} {
  remove_buffers {*}$port_feeds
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
