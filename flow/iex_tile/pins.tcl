set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_xl [$die xMin]
set die_yl [$die yMin]
set die_xh [$die xMax]
set die_yh [$die yMax]
set step $::env(PIN_TRACK_STEP)
set depth [expr {round($::env(PIN_DEPTH) * $dbu)}]

# PORTS BY PREFIX
# Bits in order, bus by bus. Each bus splits into lanes (or load ports) of equal width, lane 0 in the low bits.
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
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc group_bits {name groups group} {
  set all [bits $name]
  set width [expr {[llength $all] / $groups}]
  return [lrange $all [expr {$group * $width}] [expr {($group + 1) * $width - 1}]]
}

proc prefixed {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${prefix}* [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Every port with a side prefix must be placed by the lists below.
proc check_placed {prefix placed} {
  foreach name [prefixed $prefix] {
    if {$name ni $placed} {
      error "pins: $name has no place on its side"
    }
  }
}

# Sites on every STEP-th track of a layer, inside [low, high) along the edge.
proc track_sites {layer axis low high step} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set sites {}
  set count 0
  foreach coordinate $coordinates {
    if {$coordinate < $low || $coordinate >= $high} {
      continue
    }
    if {$count % $step == 0} {
      lappend sites $coordinate
    }
    incr count
  }
  return $sites
}

proc place {name layer x y width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# NORTH SITES
# M5 sites clear of the M5 straps, whose positions come from the grid settings.
set pin_width [[[ord::get_db_tech] findLayer M5] getWidth]
set clearance [expr {round(0.040 * $dbu) + $pin_width / 2}]
set strap_width [expr {round($::env(PDN_M5_WIDTH) * $dbu)}]
set strap_pitch [expr {round($::env(PDN_M5_PITCH) * $dbu)}]
set strap_starts {}
for {set x [expr {[$core xMin] + round($::env(PDN_M5_OFFSET) * $dbu)}]} {$x < $die_xh} {incr x $strap_pitch} {
  lappend strap_starts $x [expr {$x + $strap_width + round($::env(PDN_M5_SPACING) * $dbu)}]
}

set corner_keepout [expr {round(1.0 * $dbu)}]
set north_sites {}
foreach layer $::env(NORTH_LAYERS) {
  foreach x [track_sites $layer x [expr {$die_xl + $corner_keepout}] [expr {$die_xh - $corner_keepout}] $step] {
    set free 1
    foreach start $strap_starts {
      if {$x > $start - $clearance && $x < $start + $strap_width + $clearance} {
        set free 0
      }
    }
    if {$free} {
      lappend north_sites [list $layer $x]
    }
  }
}

# NORTH ORDER
# Lanes 0 and 1 west of the clock, lanes 2 and 3 east, each lane's controls, write port
# and flags together. Load ports, position and scan enable sit next to the clock.
set lane_buses {n_rs1 n_rs2 n_rr_sel n_imm_sel n_imm n_ex_sel n_ctl n_gate n_wr_valid n_wr_dest n_flags}
set load_buses {n_ld_valid n_ld_dest n_ld_data}
set lanes 4
set load_ports 2

proc lane_group {buses groups group} {
  set names {}
  foreach bus $buses {
    lappend names {*}[group_bits $bus $groups $group]
  }
  return $names
}

set west [concat [lane_group $lane_buses $lanes 0] [lane_group $lane_buses $lanes 1] \
  [lane_group $load_buses $load_ports 0] [bits n_pos]]
set east [concat [bits scan_en] [lane_group $load_buses $load_ports 1] \
  [lane_group $lane_buses $lanes 2] [lane_group $lane_buses $lanes 3]]
check_placed n_ [concat $west $east]

# NORTH PLACEMENT
# Only the first layer is used while it has room. The clock takes the site nearest the middle
# and each half spreads its pins evenly over its own sites.
set first_layer [lindex $::env(NORTH_LAYERS) 0]
set first_sites [lsearch -all -inline -index 0 $north_sites $first_layer]
if {[llength $first_sites] >= [llength $west] + [llength $east] + 1} {
  set north_sites $first_sites
}
set north_sites [lsort -integer -index 1 $north_sites]
set middle [expr {($die_xl + $die_xh) / 2}]
set clock_index 0
set best $die_xh
for {set i 0} {$i < [llength $north_sites]} {incr i} {
  set offset [expr {abs([lindex $north_sites $i 1] - $middle)}]
  if {$offset < $best} {
    set best $offset
    set clock_index $i
  }
}
set west_sites [lrange $north_sites 0 [expr {$clock_index - 1}]]
set east_sites [lrange $north_sites [expr {$clock_index + 1}] end]
if {[llength $west] > [llength $west_sites] || [llength $east] > [llength $east_sites]} {
  error "pins: [llength $west] + [llength $east] north pins, [llength $west_sites] + [llength $east_sites] sites"
}

proc spread {names sites} {
  set placed {}
  set count [llength $names]
  set room [llength $sites]
  for {set i 0} {$i < $count} {incr i} {
    set site [expr {int(($i + 0.5) * $room / $count)}]
    lappend placed [list [lindex $names $i] {*}[lindex $sites $site]]
  }
  return $placed
}

lassign [lindex $north_sites $clock_index] clock_layer clock_x
set width [[[ord::get_db_tech] findLayer $clock_layer] getWidth]
place clk $clock_layer $clock_x [expr {$die_yh - $depth / 2}] $width $depth
foreach placed [concat [spread $west $west_sites] [spread $east $east_sites]] {
  lassign $placed name layer x
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  place $name $layer $x [expr {$die_yh - $depth / 2}] $width $depth
}
puts "pins: [expr {[llength $west] + [llength $east] + 1}] north pins on [llength $north_sites] sites, clk at x [format %.3f [expr {double($clock_x) / $dbu}]]"

# SOUTH
# Result bytes lane by lane across the whole edge, on the same layer as the north pins.
set south [concat [group_bits s_result $lanes 0] [group_bits s_result $lanes 1] \
  [group_bits s_result $lanes 2] [group_bits s_result $lanes 3]]
check_placed s_ $south
set south_sites [track_sites $first_layer x [expr {$die_xl + $corner_keepout}] [expr {$die_xh - $corner_keepout}] $step]
set width [[[ord::get_db_tech] findLayer $first_layer] getWidth]
foreach placed [spread $south $south_sites] {
  lassign $placed name x
  place $name $first_layer $x [expr {$die_yl + $depth / 2}] $width $depth
}
puts "pins: [llength $south] south pins"

# EAST AND WEST
# Every crossing x has w_x and e_x at the same height, so facing pins line up across the
# channel. Lane by lane from the bottom of the band, the scan chains lowest. A bus keeps its
# hops in order, nearest first, so a feedthrough from hop h to hop h + 1 climbs by the width of
# one hop.
set crossings {add_carry add_sign gate_sign shamt shift_lo shift_hi look cmp word_sign}
set shift_crossings {shamt shift_lo shift_hi}
set shift_lanes 2

set slots [bits w_scan]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach crossing $crossings {
    if {$crossing in $shift_crossings} {
      if {$lane >= $shift_lanes} {
        continue
      }
      set groups $shift_lanes
    } else {
      set groups $lanes
    }
    lappend slots {*}[group_bits w_$crossing $groups $lane]
  }
}
set pairs {}
foreach name $slots {
  set partner e_[string range $name 2 end]
  if {[$block findBTerm $partner] eq "NULL"} {
    error "pins: $name has no partner $partner"
  }
  lappend pairs [list $name $partner]
}
check_placed w_ $slots
check_placed e_ [lmap pair $pairs {lindex $pair 1}]

set side_layer [lindex $::env(SIDE_LAYERS) 0]
set band_center [expr {$die_yl + $::env(SIDE_BAND_CENTER) * ($die_yh - $die_yl)}]
set side_sites [track_sites $side_layer y [expr {$die_yl + $corner_keepout}] [expr {$die_yh - $corner_keepout}] $step]
set count [llength $pairs]
set center_index 0
set best $die_yh
for {set i 0} {$i < [llength $side_sites]} {incr i} {
  set offset [expr {abs([lindex $side_sites $i] - $band_center)}]
  if {$offset < $best} {
    set best $offset
    set center_index $i
  }
}
set first [expr {max(0, $center_index - $count / 2)}]
if {$first + $count > [llength $side_sites]} {
  error "pins: $count crossing pairs, [expr {[llength $side_sites] - $first}] $side_layer sites above the band start"
}
set width [[[ord::get_db_tech] findLayer $side_layer] getWidth]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $pairs $i] west_name east_name
  set y [lindex $side_sites [expr {$first + $i}]]
  place $west_name $side_layer [expr {$die_xl + $depth / 2}] $y $depth $width
  place $east_name $side_layer [expr {$die_xh - $depth / 2}] $y $depth $width
}
puts "pins: $count east and west pairs on $side_layer from y [format %.3f [expr {double([lindex $side_sites $first]) / $dbu}]] to [format %.3f [expr {double([lindex $side_sites [expr {$first + $count - 1}]]) / $dbu}]] um"
