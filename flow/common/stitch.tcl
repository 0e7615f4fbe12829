# SCAN CHAIN STITCH
# Chains are cut from the placed flops by height, chain 0 lowest, and each runs as a snake of
# narrow columns from the west edge to the east edge. The last flop of each chain feeds a
# lockup latch that drives the chain's output port, so the next tile can take it a little late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]

set flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} {
  error "stitch: $count open scan flops for $chains chains"
}

# Columns about two flop pitches wide keep each step of the snake short.
set core [$block getCoreArea]
set flop_pitch [expr {sqrt(double([$core dx]) * [$core dy] / $count)}]
set column_width [expr {max(1, round(2 * $flop_pitch))}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set by_height [lsort -integer -index 2 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set members [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length

  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Chain input, then each flop's output into the next flop's scan input.
  set previous [port_net $block $::env(SCAN_IN)\[$chain\]]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN scan_${chain}_[$inst getName]]
  }

  # Lockup latch and chain output. The output port loses the tie cell that the RTL gave it,
  # or the synthesis buffer from that tie cell, which the floorplan keeps for output ports.
  set out_bterm [$block findBTerm $::env(SCAN_OUT)\[$chain\]]
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    $out_bterm disconnect
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [llength [$tied getBTerms]] == 0
        && [regexp {^(TIE|BUF)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect $clock_net
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$lockup findITerm Q] connect $out_net
  $out_bterm connect $out_net

  # The latch starts at the output pin, just inside the core, and legalization moves it.
  set pin_box [$out_bterm getBBox]
  set x [expr {min([$pin_box xMin], [$core xMax] - [$lockup_master getWidth])}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$lockup_master getHeight]))}]
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED

  puts "stitch: chain $chain has [llength $ordered] flops and a lockup latch"
}
