read_db $::env(IN)
set block [ord::get_db_block]
global_connect

# DATABASE, DEF AND NETLISTS
# Written before extraction, which drops the router's patches.
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(OUT)].v
write_verilog -include_pwr_gnd -remove_cells $physical [file rootname $::env(OUT)]_pg.v

# ROUTING CHECKS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "final: $unrouted signal nets without wires"
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt
