set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# AREA AND CELLS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
set cells 0
set taps 0
set flavours [dict create L 0 SL 0 R 0]
# Filler and decap cells count neither as cells nor in the utilization.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set utilization [expr {100.0 * $placed_area / $core_area}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]

# PATH GROUPS
set registers [all_registers -data_pins]
set inputs [all_inputs -no_clocks]
group_path -name in2reg -from $inputs -to $registers
group_path -name reg2out -from [all_registers -clock_pins] -to [all_outputs]
group_path -name in2out -from $inputs -to [all_outputs]
group_path -name reg2reg -from [all_registers -clock_pins] -to $registers

# TIMING
set scenes [sta::scenes]
set slow [lindex $scenes 0]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max]]
set setup {}
set hold {}
foreach scene $scenes {
  dict set setup $scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  dict set hold $scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
}

set worst {}
foreach group {reg2reg in2reg reg2out in2out {path delay}} {
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay max -scenes $slow -group_path_count 1] {
    lappend worst [list $group [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
}

set handle [open $reports/${stage}_timing.rpt w]
puts $handle "[string repeat = 72]\ncheck_setup\n[string repeat = 72]"
close $handle
check_setup -verbose >> $reports/${stage}_timing.rpt
report_checks -path_delay max -scenes $slow -group_path_count 3 -format full -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.rpt
foreach scene $scenes {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full -digits 1 >> $reports/${stage}_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.rpt

# SUMMARY
puts "report: utilization [format %.1f $utilization]% ([format %.1f $placed_area] um2 of cells and taps in [format %.1f $core_area] um2 of core)"
puts "report: $cells cells, $taps taps, SLVT [format %.1f $slvt_share]%"
puts "report: setup at $slow WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps"
dict for {scene slack} $setup {
  puts "report: setup at $scene WNS [format %.1f $slack] ps"
}
dict for {scene slack} $hold {
  puts "report: hold at $scene WNS [format %.1f $slack] ps"
}
foreach entry $worst {
  lassign $entry group from to slack
  puts "report: worst $group: $from -> $to, slack [format %.1f $slack] ps"
}

set handle [open $reports/${stage}.json w]
puts $handle "{"
puts $handle "  \"utilization_pct\": [format %.2f $utilization],"
puts $handle "  \"core_area_um2\": [format %.2f $core_area],"
puts $handle "  \"placed_area_um2\": [format %.2f $placed_area],"
puts $handle "  \"cells\": $cells,"
puts $handle "  \"taps\": $taps,"
puts $handle "  \"slvt_pct\": [format %.2f $slvt_share],"
puts $handle "  \"setup_wns_ps\": [format %.2f $setup_wns],"
puts $handle "  \"setup_tns_ps\": [format %.2f $setup_tns],"
foreach {key values} [list setup_wns_by_scene_ps $setup hold_wns_ps $hold] {
  set entries {}
  dict for {scene slack} $values {
    lappend entries "\"$scene\": [format %.2f $slack]"
  }
  puts $handle "  \"$key\": {[join $entries {, }]},"
}
set path_entries {}
foreach entry $worst {
  lassign $entry group from to slack
  lappend path_entries "    {\"group\": \"$group\", \"from\": \"$from\", \"to\": \"$to\", \"slack_ps\": [format %.2f $slack]}"
}
puts $handle "  \"worst_paths\": \[\n[join $path_entries ",\n"]\n  \]"
puts $handle "}"
close $handle
