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

# The reference register's earliest clock arrival, derates included (0 before the tree), for the
# lower bounds under ROW CROSSINGS. It is read before any delay is set, while the clock's
# arrivals are up to date.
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
set early_latency [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {reference_arrival $outside min $scene}]]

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
# As in functional mode: hop h of a row crossing has passed h tiles, each of which holds its
# feedthrough to at least hop_floor pin to pin, so it arrives no earlier than
# -80 + h * hop_floor, and a feedthrough leaves no earlier than the next hop's minimum. The
# other paths through the tile leave no earlier than their first input came in. The input
# delays count from the reference register's early clock arrival, derates included, and the
# bounds add it back (0 before the tree); with several corners in one session the smallest is
# taken, so that the bounds are right at the fast corner. Until run tile_route_e every hop took
# -80 ps and the bounds added the mean arrival.
set hop_floor 10

proc hop_ports {port lanes hops width hop} {
  set names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "${port}\[[expr {($lane * $hops + $hop) * $width + $bit}]\]"
    }
  }
  return [get_ports $names]
}

#        crossing   from  to  lanes hops width
foreach {crossing   from  to  lanes hops width} {
         add_carry  w     e   4     1    1
         add_sign   w     e   4     6    1
         gate_sign  w     e   4     6    2
         shamt      w     e   2     7    6
         shift_lo   w     e   2     7    8
         look       w     e   4     7    2
         word_sign  w     e   4     4    1
         cmp        e     w   4     7    2
         shift_hi   e     w   2     7    8
} {
  set outputs [get_ports ${to}_${crossing}[*]]
  for {set hop 0} {$hop < $hops} {incr hop} {
    set inputs [hop_ports ${from}_${crossing} $lanes $hops $width $hop]
    set_input_delay {*}$outside -min [expr {$earliest + $hop * $hop_floor}] $inputs
    if {$hop == $hops - 1} {
      continue
    }
    # feedthrough lower bound, derived above
    set_min_delay -ignore_clock_latency [expr {$earliest + ($hop + 1) * $hop_floor + $early_latency}] \
      -from $inputs -to $outputs
  }
}
# lower bound: the sign leaves no earlier than the carry came in
set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] \
  -from [get_ports {w_add_carry[*]}] -to [get_ports {e_add_sign[*]}]
# lower bound: the word sign leaves no earlier than the first lookahead hop came in
set_min_delay -ignore_clock_latency [expr {$earliest + $early_latency}] \
  -from [get_ports {w_look[*]}] -to [get_ports {e_word_sign[*]}]
