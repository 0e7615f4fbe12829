set period 1111

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The abstract views are written with iex_views set, without driving cells, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::iex_views] || !$::iex_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HOLD AT EVERY INPUT
# Each input assumes the driving tile's clock 100 ps early, against a fastest launch of
# 20 ps, so that hold between tiles is fixed inside the tile.
set earliest -80
set_input_delay {*}$outside -min $earliest [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# NORTH: DS CONTROLS, WRITES AND LOADS
set_input_delay {*}$outside -max 500 [get_ports {n_rs1[*] n_rs2[*]}]
set_input_delay {*}$outside -max 750 [get_ports {n_rr_sel[*] n_imm_sel[*] n_imm[*] n_ex_sel[*] n_ctl[*] n_gate[*]}]
set_input_delay {*}$outside -max 400 [get_ports {n_wr_valid[*] n_wr_dest[*]}]
set_input_delay {*}$outside -max 660 [get_ports {n_ld_valid[*] n_ld_dest[*] n_ld_data[*]}]
set_output_delay {*}$outside -max [expr {$period - 200}] [get_ports {n_flags[*]}]

# The position is strapped to a constant by the top. Case analysis would fix one position
# for a master that serves all eight, so its paths get a loose bound of two periods instead
# (less the output delay where they end at a port), and no hold check. The top's row-end
# check holds every tile's strap against its netlist.
set_input_delay {*}$outside -max 0 [get_ports {n_pos[*]}]
# strapped position, bounded by two periods
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports {n_pos[*]}]
# strapped position, no hold check
set_false_path -hold -from [get_ports {n_pos[*]}]

# Scan enable keeps the budget of a DS control.
set_input_delay {*}$outside -max 750 [get_ports scan_en]
# Scan enable is held low. Shift is timed in the shift mode, and capture is no mode of the
# specification.
set_case_analysis 0 [get_ports scan_en]

# SOUTH: RESULTS
set_output_delay {*}$outside -max [expr {$period - 150}] [get_ports {s_result[*]}]

# ROW CROSSINGS
# Budgets in ps after the clock edge: the departure that the tile where a crossing starts
# must meet, and the latest arrival at any tile that captures it. Every position runs the same
# master, so each crossing also passes straight through, from hop h to hop h + 1, in every tile
# between. Each tile passed costs one pitch of 60 ps through the port buffers, and the first
# channel 5 ps. The arrival is that of the farthest capture, and every hop of a bus takes it,
# because one master serves all positions.
set pitch 60
set channel 5

# The bounds on a feedthrough count from the input delay, which after the tree includes the
# reference register's clock arrival, and up to the output delay, which then does not. The
# mean arrival is added back (0 before the tree). The upper bound leaves the feedthrough
# itself one pitch. The lower bound lets it leave as early as it came in, because the tile that
# captures the crossing assumes the same earliest arrival at its own inputs. With several
# corners in one session, the upper bounds take the first (slow) corner's arrival and the
# lower bounds the smallest, so that each bound is right at the corner where it binds.
set latencies [lmap scene [sta::scenes] {mean_clock_arrival clk $scene}]
set latency [lindex $latencies 0]
set early_latency [tcl::mathfunc::min {*}$latencies]

#        crossing   from  to  depart passed
foreach {crossing   from  to  depart passed} {
         add_carry  w     e   455    0
         add_sign   w     e   635    5
         gate_sign  w     e   190    5
         shamt      w     e   355    6
         shift_lo   w     e   350    6
         look       w     e   190    6
         word_sign  w     e   615    3
         cmp        e     w   445    6
         shift_hi   e     w   355    6
} {
  set arrive [expr {$depart + $passed * $pitch + $channel}]
  set inputs [get_ports ${from}_${crossing}[*]]
  set outputs [get_ports ${to}_${crossing}[*]]
  set_input_delay {*}$outside -max $arrive $inputs
  set_output_delay {*}$outside -max [expr {$period - $depart}] $outputs
  # feedthrough upper bound, derived above
  set_max_delay -ignore_clock_latency [expr {$pitch + $arrive + $period - $depart + $latency}] \
    -from $inputs -to $outputs
  # feedthrough lower bound, derived above
  set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] -from $inputs -to $outputs
}

# PATHS BETWEEN CROSSINGS
# Carry in to sign out is a real path only in tile 1. Its setup is timed by the budgets above.
# lower bound as for a feedthrough
set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] \
  -from [get_ports {w_add_carry[*]}] -to [get_ports {e_add_sign[*]}]

# Tile 3 forms the 32-bit sign from the lookahead pairs of tiles 0 to 2. The last of them
# arrives two pitches and a channel after it leaves tile 0 (190 + 2 x 60 + 5 = 315 ps), and
# the sign leaves at 615 ps, so the path gets 300 ps, counted from the latest look arrival as
# above.
set_max_delay -ignore_clock_latency [expr {(615 - 315) + 555 + $period - 615 + $latency}] \
  -from [get_ports {w_look[*]}] -to [get_ports {e_word_sign[*]}]
# lower bound as for a feedthrough
set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] \
  -from [get_ports {w_look[*]}] -to [get_ports {e_word_sign[*]}]

# SCAN CHAINS
# The lockup latch sends the chain out in the low phase of the clock, from 556 ps, and the
# next tile takes it one pitch later. Shift mode times the chains at 10 ns.
set_input_delay {*}$outside -max 760 [get_ports {w_scan[*]}]
set_output_delay {*}$outside -max [expr {$period - 700}] [get_ports {e_scan[*]}]
