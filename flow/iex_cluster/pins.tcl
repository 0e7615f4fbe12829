set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [dbu $::env(PIN_DEPTH)]
set keepout [dbu 2.0]

# PORTS
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend found [list $index $bterm_name]
    }
  }
  if {![llength $found]} {
    error "pins: no port $name"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc slice {name first count} {
  return [lrange [bits $name] $first [expr {$first + $count - 1}]]
}

proc pin_center {inst_name pin axis} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# EDGE SITES
# Every track of an edge's layer is a site, and pins keep at least the pin pitch apart. Each
# pin takes the free site nearest the place that it asks for, so a pin under a tile pin lands
# on that pin's track and groups that want the same stretch of edge slide apart.
array set edge_layer {north M5 south M5 east M4 west M4}
foreach edge {north south east west} {
  set layer [[ord::get_db_tech] findLayer $edge_layer($edge)]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $keepout}]
    set high [expr {[$die xMax] - $keepout}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $keepout}]
    set high [expr {[$die yMax] - $keepout}]
  }
  set sites($edge) {}
  foreach track $tracks {
    if {$track >= $low && $track < $high} {
      lappend sites($edge) $track
    }
  }
  set spacing($edge) [expr {[dbu $::env(PIN_PITCH)] / ([lindex $tracks 1] - [lindex $tracks 0])}]
}

proc free {edge index} {
  global sites spacing taken
  if {$index < 0 || $index >= [llength $sites($edge)]} {
    return 0
  }
  for {set near [expr {$index - $spacing($edge) + 1}]} {$near < $index + $spacing($edge)} {incr near} {
    if {[info exists taken($edge,$near)]} {
      return 0
    }
  }
  return 1
}

proc claim {edge wanted} {
  global sites taken
  set list $sites($edge)
  set pitch [expr {[lindex $list 1] - [lindex $list 0]}]
  set nearest [expr {max(0, min([llength $list] - 1, round(double($wanted - [lindex $list 0]) / $pitch)))}]
  for {set offset 0} {$offset < [llength $list]} {incr offset} {
    foreach index [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]] {
      if {[free $edge $index]} {
        set taken($edge,$index) 1
        return [lindex $list $index]
      }
    }
  }
  error "pins: no free site left on the $edge edge"
}

proc put {edge name wanted} {
  global edge_layer depth die placed
  set site [claim $edge $wanted]
  set width [[[ord::get_db_tech] findLayer $edge_layer($edge)] getWidth]
  switch $edge {
    north {set location [list $site [expr {[$die yMax] - $depth / 2}]]; set size [list $width $depth]}
    south {set location [list $site [expr {[$die yMin] + $depth / 2}]]; set size [list $width $depth]}
    east {set location [list [expr {[$die xMax] - $depth / 2}] $site]; set size [list $depth $width]}
    west {set location [list [expr {[$die xMin] + $depth / 2}] $site]; set size [list $depth $width]}
  }
  place_pin -pin_name $name -layer $edge_layer($edge) \
    -location [lmap value $location {microns $value}] -pin_size [lmap value $size {microns $value}]
  lappend placed $name
}

# A run of pins at the pin pitch, centered on a place.
proc put_run {edge names center} {
  set pitch [dbu $::env(PIN_PITCH)]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  set index 0
  foreach name $names {
    put $edge $name [expr {$first + $index * $pitch}]
    incr index
  }
}

set placed {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# CORE CLOCK AND RESET
# The clock enters at the middle of the north edge, over the tree's root. Reset, ready and
# scan enable sit beside it.
put north clk $middle
put_run north [list rst_n cluster_ready scan_en {*}[slice scan_in 4 1] {*}[slice scan_out 4 1]] $middle

# DISPATCH AND GRANT
# Each lane's ports sit above the pin edge of its payload memory.
set lane 0
foreach name $payloads {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set names [concat [slice iss_valid $lane 1] [slice iss_index [expr {6 * $lane}] 6] \
    [slice disp_valid $lane 1] [slice disp_index [expr {6 * $lane}] 6] [slice disp_payload [expr {64 * $lane}] 64]]
  put_run north $names $pin_edge
  incr lane
}

# LOAD WRITEBACK
# Each tile registers its own byte, but the width tags reduce all 64 bits of a load in the
# cycle in which it arrives, and the port budget leaves no time to gather bytes from both ends
# of the row. The load ports therefore take the middle, byte 0 westmost, and the long wires
# run to the tiles' registers instead.
set load_ports {}
for {set port 0} {$port < 2} {incr port} {
  lappend load_ports {*}[slice ldwb_valid $port 1] {*}[slice ldwb_dest [expr {7 * $port}] 7]
}
for {set tile 0} {$tile < 8} {incr tile} {
  for {set port 0} {$port < 2} {incr port} {
    lappend load_ports {*}[slice ldwb_data [expr {64 * $port + 8 * $tile}] 8]
  }
}
put_run north $load_ports $middle

# AHB-LITE
# The slave and its clock domain sit at the east end of the north strip.
set fabric [list hclk hresetn {*}[slice scan_in 5 1] {*}[slice scan_out 5 1]]
foreach bus {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp} {
  lappend fabric {*}[bits $bus]
}
put_run north $fabric [expr {[$die xMax] - $keepout - [llength $fabric] * [dbu $::env(PIN_PITCH)] / 2}]

# RESULTS
# Result byte k of every lane sits under the pin of tile k that drives it.
for {set tile 0} {$tile < 8} {incr tile} {
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set tile_bit [expr {8 * $lane + $bit}]
      put south [lindex [bits res_data] [expr {64 * $lane + 8 * $tile + $bit}]] \
        [pin_center u_tile$tile "s_result\[$tile_bit\]" x]
    }
  }
}

# The rest of each result and the cancels come from the replay control in the middle.
set status {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend status {*}[slice res_valid $lane 1] {*}[slice res_width [expr {2 * $lane}] 2] \
    {*}[slice res_dest [expr {7 * $lane}] 7] {*}[slice cancel_valid $lane 1] {*}[slice cancel_index [expr {6 * $lane}] 6]
}
put_run south $status $middle

# SCAN CHAINS THROUGH THE ROW
# Chains 0 to 3 enter tile 0 from the west edge and leave tile 7 by the east edge, each port
# at the height of the tile pin that it meets.
for {set chain 0} {$chain < 4} {incr chain} {
  put west [lindex [bits scan_in] $chain] [pin_center u_tile0 "w_scan\[$chain\]" y]
  put east [lindex [bits scan_out] $chain] [pin_center u_tile7 "e_scan\[$chain\]" y]
}

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "pins: [$bterm getName] has no place"
  }
}
puts "pins: [llength $placed] ports placed"
