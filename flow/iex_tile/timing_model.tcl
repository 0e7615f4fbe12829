source flow/common/libs.tcl
read_db $::env(IN)
set corner $::env(STA_CORNERS)

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF differs only in its name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The views leave out the port drivers, which write_timing_model would count into every arc.
# The SDC is read after the SPEF, so that its port budgets count from the extracted tree.
set iex_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# REPORTS
set stage 6_final_$corner
source flow/common/timing_report.tcl
source flow/common/feedthrough.tcl
report_feedthroughs [lindex [sta::scenes] 0]
puts "clock: mean insertion at $corner [format %.1f [mean_clock_arrival clk]] ps"
source flow/common/clock_spread.tcl
report_clock_spread

# PORT LOADS
source flow/common/views.tcl
drop_port_loads $::env(SPEF)

# CROSSING INPUTS
# The neighbour's crossing buffer, a BUFx6f, drives each crossing input, and the view holds one
# load and one slew for the pin. Each corner takes the bound that is safe for the check that it
# binds. At SS and TT the inputs take the largest slew that a BUFx6f gives at any of them and
# keep the whole net as their load. At FF, where hold binds, they keep the ideal slew and only
# the pins of their loads, the least that the driver sees behind the wire's resistance. The
# slews, rise and fall, are the largest with a BUFx6f driving cell on the routed tile of
# tile_route_l (SS 37.9 and 31.4 ps, TT 25.7 and 22.6 ps, run views_fix).
set crossing_inputs [get_ports {w_add_carry[*] w_add_sign[*] w_gate_sign[*] w_shamt[*] w_shift_lo[*]
  w_look[*] w_word_sign[*] e_cmp[*] e_shift_hi[*]}]
set crossing_slews [dict create SS {38 32} TT {26 23}]
set caps [dict create]
if {[dict exists $crossing_slews $corner]} {
  lassign [dict get $crossing_slews $corner] rise fall
  set_input_transition -rise $rise $crossing_inputs
  set_input_transition -fall $fall $crossing_inputs
} else {
  foreach port $crossing_inputs {
    set name [get_full_name $port]
    set cap 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set cap [expr {$cap + [get_property [$pin liberty_port] capacitance]}]
    }
    dict set caps $name $cap
  }
}

# TIMING MODEL
write_timing_model -library_name iex_tile_$corner -cell_name $::env(DESIGN) $::env(OUT)
rewrite_view $::env(OUT) [check_derate_deltas] $caps
