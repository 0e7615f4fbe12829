set period 10000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
if {![info exists ::iex_views] || !$::iex_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# Every port gets the shift budget, the scan chains and scan enable alike. Scan enable is left
# free, so that its tree is timed at the shift clock and the clock gates pass the clock. Hold at
# the inputs takes the earliest arrivals of functional mode, since the same trees launch them:
# the driving tile's clock 100 ps early, the top's registers and memories 40 ps early at the
# north inputs, and the neighbour's lockup latch, which opens on the falling edge, at the scan
# inputs. Until run tile_route_d the north inputs took -80 ps here, and 542 endpoints behind
# them missed hold at FF in this mode alone (n_wr_dest into the register file, -26.1 ps).
set earliest -80
set north [get_ports {n_rs1[*] n_rs2[*] n_rr_sel[*] n_imm_sel[*] n_imm[*] n_ex_sel[*] n_ctl[*] n_gate[*]
  n_wr_valid[*] n_wr_dest[*] n_ld_valid[*] n_ld_dest[*] n_ld_data[*]}]
set scan_inputs [get_ports {w_scan[*]}]
set named [dict create]
foreach port [concat $north $scan_inputs] {
  dict set named [get_full_name $port] 1
}
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![dict exists $named [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_input_delay {*}$outside -max 2500 [concat $north $other_inputs]
set_input_delay {*}$outside -min -40 $north
set_input_delay {*}$outside -min $earliest $other_inputs

# The lockup latch sends the chain on from the falling edge, within 204 ps as in functional mode
set_input_delay {*}$outside -min [expr {$period / 2 + $earliest}] $scan_inputs
set_input_delay {*}$outside -max [expr {$period / 2 + 204}] $scan_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The position is strapped to a constant by the top, and the master serves all positions,
# so its paths get a loose bound of one period instead of case analysis, and no hold check.
# The top's row-end check holds every tile's strap against its netlist.
# strapped position, bounded by one period
set_max_delay -ignore_clock_latency $period -from [get_ports {n_pos[*]}]
# strapped position, no hold check
set_false_path -hold -from [get_ports {n_pos[*]}]

# ROW CROSSINGS
# A path through the tile may leave as early as it came in, because the tile that captures
# it assumes the same earliest arrival. The bound adds back the mean clock arrival, which the
# input delay includes after the tree (0 before it). With several corners in one session,
# the smallest arrival is taken, so that the bound is right at the fast corner.
set latency [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {mean_clock_arrival clk $scene}]]
foreach {from to} {
  w_add_carry  e_add_carry
  w_add_sign   e_add_sign
  w_gate_sign  e_gate_sign
  w_shamt      e_shamt
  w_shift_lo   e_shift_lo
  w_look       e_look
  w_word_sign  e_word_sign
  e_cmp        w_cmp
  e_shift_hi   w_shift_hi
  w_add_carry  e_add_sign
  w_look       e_word_sign
} {
  # lower bound of a path through the tile, derived above
  set_min_delay -ignore_clock_latency [expr {$earliest + $latency}] \
    -from [get_ports ${from}[*]] -to [get_ports ${to}[*]]
}
