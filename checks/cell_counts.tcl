if {![file isfile $::env(IN)]} {
  set file [open $::env(OUT) w]
  puts $file "{\"missing\": \"$::env(IN)\"}"
  close $file
  exit 1
}
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY KIND
# Fill and decap are physical only, taps count toward utilization but not toward the cells.
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 blocks 0]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 blocks 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts blocks
    dict set areas blocks [expr {[dict get $areas blocks] + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    continue
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  switch -glob $name {
    *_ASAP7_75t_SL {dict incr counts slvt}
    *_ASAP7_75t_L {dict incr counts lvt}
    *_ASAP7_75t_R {dict incr counts rvt}
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $::env(OUT) w]
puts $file "{\"design\": \"[$block getName]\", \"database\": \"$::env(IN)\", \"core_area_um2\": $core_area,"
puts $file " \"cells\": [dict get $counts cells], \"slvt\": [dict get $counts slvt], \"lvt\": [dict get $counts lvt],\
  \"rvt\": [dict get $counts rvt], \"blocks\": [dict get $counts blocks],"
puts $file " \"cell_area_um2\": [dict get $areas cells], \"tap_area_um2\": [dict get $areas taps],\
  \"fill_area_um2\": [dict get $areas fill], \"block_area_um2\": [dict get $areas blocks]}"
close $file
