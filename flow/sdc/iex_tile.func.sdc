set period 1111
set setup_uncertainty 30

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The abstract views are written with iex_views set, without driving cells, because
# write_timing_model would count the clock port's driver into every arc.
# A hop that passes a tile keeps only its output buffer, so a crossing input is driven by the
# neighbour's crossing buffer, and a crossing output drives the channel and the next tile's wire
# to its buffer: 61 um of M4 or M5 at 0.19 fF/um, and two buffer pins.
set crossing_inputs [get_ports {w_add_carry[*] w_add_sign[*] w_gate_sign[*] w_shamt[*] w_shift_lo[*]
  w_look[*] w_word_sign[*] e_cmp[*] e_shift_hi[*]}]
set crossing_outputs [get_ports {e_add_carry[*] e_add_sign[*] e_gate_sign[*] e_shamt[*] e_shift_lo[*]
  e_look[*] e_word_sign[*] w_cmp[*] w_shift_hi[*]}]
if {![info exists ::iex_views] || !$::iex_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx6f_ASAP7_75t_L -pin Y $crossing_inputs
}
set_load 5 [all_outputs]
set_load 13 $crossing_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The input delays count from the reference register's clock arrival, late for setup and
# early for hold, derates included. Bounds through the tile add the same arrival back, so that
# they hold pin to pin. Until run tile_route_e they added the mean arrival, which at SS lies
# 18.5 ps before the reference register's late arrival, and the feedthroughs had 41.5 ps of
# their 60. Before the tree both are 0.
proc reference_arrival {outside side scene} {
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} {
    return 0.0
  }
  set vertex [lindex [[lindex $outside [expr {$at + 1}]] vertices] 0]
  set times [dict create]
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock corner
    if {$clock eq "clk"} {
      dict set times $corner $time
    }
  }
  if {[dict exists $times $scene]} {
    return [sta::time_sta_ui [dict get $times $scene]]
  }
  if {[dict size $times] == 1} {
    return [sta::time_sta_ui [lindex [dict values $times] 0]]
  }
  error "reference_arrival: no $side clock arrival at $scene, only at [dict keys $times]"
}
# With several corners in one session, the upper bounds take the first (slow) corner's late
# arrival and the lower bounds the smallest early arrival, so that each bound is right at the
# corner where it binds.
set latency [reference_arrival $outside max [lindex [sta::scenes] 0]]
set early_latency [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {reference_arrival $outside min $scene}]]

# HOLD AT EVERY INPUT
# Each input from another tile assumes the driving tile's clock 100 ps early, against a fastest
# launch of 20 ps, so that hold between tiles is fixed inside the tile. Hop h of a row crossing
# has passed h tiles, each of which holds its feedthrough to at least hop_floor pin to pin at
# every corner (the lower bound below), so it arrives no earlier than -80 + h * hop_floor. Until
# run tile_route_e every hop took -80 ps, and hop 5 of the add sign had no window: its latest
# arrival (840 ps) left 181 ps to the early results at SS, while hold at FF asked more than
# 105 ps of the same gates. The fastest feedthrough of tile_route_e took 19.0 ps at FF. The north inputs come
# from the top's registers and memories, whose earliest arrival at FF was 45 ps ahead of the
# tile's mean in run cluster_route_b, with the top's registers clocked 50 ps early. The top's
# match now aims them level with the tiles, so these inputs assume 40 ps, and the top's own
# hold check through the tile's views holds the rest.
set earliest -80
set hop_floor 10
set north [get_ports {n_rs1[*] n_rs2[*] n_rr_sel[*] n_imm_sel[*] n_imm[*] n_ex_sel[*] n_ctl[*] n_gate[*]
  n_wr_valid[*] n_wr_dest[*] n_ld_valid[*] n_ld_dest[*] n_ld_data[*]}]
set_input_delay {*}$outside -min -40 $north
set_input_delay {*}$outside -min $earliest [get_ports {n_pos[*] scan_en}]
# The crossing inputs take their minimum hop by hop, under ROW CROSSINGS.
set_output_delay {*}$outside -min 0 [all_outputs]

# NORTH: DS CONTROLS, WRITES AND LOADS
set_input_delay {*}$outside -max 500 [get_ports {n_rs1[*] n_rs2[*]}]
set_input_delay {*}$outside -max 750 [get_ports {n_rr_sel[*] n_imm_sel[*] n_imm[*] n_ex_sel[*] n_ctl[*] n_gate[*]}]
set_input_delay {*}$outside -max 400 [get_ports {n_wr_valid[*] n_wr_dest[*]}]
# The load write-back ports reach the top at 560 ps, and the top's wires to the end tiles of
# the row took 161 ps at SS in run cluster_route_d, where these inputs took 660 ps and the top
# missed setup into tile 0 by 58 ps: the tile had spent its slack on three hold cells. They
# take 760 ps, so that the tile keeps that time for the top.
set_input_delay {*}$outside -max 760 [get_ports {n_ld_valid[*] n_ld_dest[*] n_ld_data[*]}]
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
# The top's south strip takes the results with about 800 ps to spare (run cluster_route_b),
# so a result may leave by 400 ps.
set_output_delay {*}$outside -max [expr {$period - 400}] [get_ports {s_result[*]}]

# ROW CROSSINGS
# Budgets in ps after the clock edge: the departure that the tile where a crossing starts
# must meet, and the arrival of each hop. A departure is checked without the setup
# uncertainty, which the capturing tile counts, so that a path between tiles pays it once; the
# skew between the tiles is timed flat (make check-flat-timing). Until run tile_route_e both
# tiles counted it, and the add sign, whose departure and hop 5 arrival end on the same
# one-cycle loop, missed at both ends (-2.6 ps at the carry's departure, -16.8 ps at hop 5).
# The carry leaves 10 ps, the sign 20 ps and the shift amount 15 ps earlier than then. Hop h of an incoming bus left its tile h + 1 pitches
# away, so it arrives after h tiles passed at 40 ps a pitch and the first channel of 5 ps. The
# hop that a tile takes follows from its strapped position, so timing each hop at its own
# arrival covers every position. Bits are numbered lane first, then hop, then bit.
# A pitch is one output buffer driving the channel and the next tile's wire, pin to pin. Inside
# the tile the same path also carries the driving cell of the input, about 15 ps, so a
# feedthrough may take the pitch and 20 ps for that driver.
set pitch 40
set driver 20
set channel 5

# The bounds on a feedthrough count from the input delay, which after the tree includes the
# reference register's clock arrival, and up to the output delay, which then does not. That
# arrival is added back (latency and early_latency, above). The upper bound leaves the
# feedthrough itself one pitch and the driver allowance. The lower bound holds it to hop_floor,
# so that it leaves no earlier than the next hop's minimum input delay in the tile that captures
# it.

proc hop_ports {port lanes hops width hop} {
  set names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "${port}\[[expr {($lane * $hops + $hop) * $width + $bit}]\]"
    }
  }
  return [get_ports $names]
}

#        crossing   from  to  depart lanes hops width
foreach {crossing   from  to  depart lanes hops width} {
         add_carry  w     e   460    4     1    1
         add_sign   w     e   615    4     6    1
         gate_sign  w     e   190    4     6    2
         shamt      w     e   320    2     7    6
         shift_lo   w     e   340    2     7    8
         look       w     e   190    4     7    2
         word_sign  w     e   510    4     4    1
         cmp        e     w   460    4     7    2
         shift_hi   e     w   340    2     7    8
} {
  set outputs [get_ports ${to}_${crossing}[*]]
  set departure [expr {$period - $depart - $setup_uncertainty}]
  set_output_delay {*}$outside -max $departure $outputs
  for {set hop 0} {$hop < $hops} {incr hop} {
    set arrive [expr {$depart + $hop * $pitch + $channel}]
    set inputs [hop_ports ${from}_${crossing} $lanes $hops $width $hop]
    set_input_delay {*}$outside -max $arrive $inputs
    set_input_delay {*}$outside -min [expr {$earliest + $hop * $hop_floor}] $inputs
    if {$hop == $hops - 1} {
      continue
    }
    # feedthrough upper bound, derived above
    set_max_delay -ignore_clock_latency [expr {$pitch + $driver + $arrive + $departure + $latency}] \
      -from $inputs -to $outputs
    # feedthrough lower bound, derived above
    set_min_delay -ignore_clock_latency [expr {$earliest + ($hop + 1) * $hop_floor + $early_latency}] \
      -from $inputs -to $outputs
  }
}

# PATHS BETWEEN CROSSINGS
# Carry in to sign out is a real path only in tile 1. Its setup is timed by the budgets above.
# lower bound: the sign leaves no earlier than the carry came in
set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] \
  -from [get_ports {w_add_carry[*]}] -to [get_ports {e_add_sign[*]}]

# Tile 3 forms the 32-bit sign from the lookahead pairs of bytes 0 to 2 (hops 0 to 2) and must
# send it by its departure of 510 ps. Each hop is bounded from its own arrival. The hops beyond
# reach no byte that uses the sign and take the bound of hop 2, 235 ps.
for {set hop 0} {$hop < 7} {incr hop} {
  set arrive [expr {190 + $hop * $pitch + $channel}]
  set allowed [expr {max(510 - $arrive, 235)}]
  set inputs [hop_ports w_look 4 7 2 $hop]
  # look to word sign, derived above
  set_max_delay -ignore_clock_latency [expr {$allowed + $arrive + $period - 510 - $setup_uncertainty + $latency}] \
    -from $inputs -to [get_ports {e_word_sign[*]}]
}
# lower bound: the word sign leaves no earlier than the first lookahead hop came in
set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] \
  -from [get_ports {w_look[*]}] -to [get_ports {e_word_sign[*]}]

# SCAN CHAINS
# The lockup latch sends the chain out in the low phase of the clock, from 556 ps, and the
# next tile takes it one pitch later. Shift mode times the chains at 10 ns. The latch is shut
# in the high phase, so the earliest arrival counts from the falling edge, with the driving
# tile's clock 100 ps early as at the other inputs. Until run tile_route_d these inputs took
# -80 ps from the rising edge, and the scan input of read_index[6] missed hold by 53.8 ps at
# FF; flat timing (make check-flat-timing) times the latch to the next tile's scan flop.
set_input_delay {*}$outside -min [expr {$period / 2 + $earliest}] [get_ports {w_scan[*]}]
set_input_delay {*}$outside -max 760 [get_ports {w_scan[*]}]
set_output_delay {*}$outside -max [expr {$period - 700}] [get_ports {e_scan[*]}]
