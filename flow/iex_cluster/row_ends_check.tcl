foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(PAYLOAD_LIB)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NETLIST)
link_design iex_cluster

# HELD PINS
# The SDC's case analysis is recorded rather than applied, so that each value below comes from
# the tie cells through the tiles' own gates.
set held {}
proc set_case_analysis {value pins} {
  global held
  foreach pin $pins {
    lappend held [list [get_full_name $pin] $value]
  }
}
source $::env(ROW_ENDS_SDC)
rename set_case_analysis {}

# FLAT VALUES
# A tile pin is a hierarchical pin here, so its value is read at the leaf pins inside the tile
# that it drives.
set wrong 0
set checked 0
foreach entry $held {
  lassign $entry name value
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    puts "row ends: $name reaches no cell"
    incr wrong
    continue
  }
  foreach pin $loads {
    set found [sta::pin_sim_logic_value $pin]
    if {$found ne $value} {
      puts "row ends: $name is held at $value in the SDC, but [get_full_name $pin] is $found in the flat netlist"
      incr wrong
      break
    }
  }
  incr checked
}
puts "row ends: $checked held pins checked, $wrong wrong"
if {$wrong || !$checked} {
  exit 1
}
