# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ROW ENDS
source flow/sdc/iex_cluster.row_ends.sdc

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The payload memory has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port from the shift clocks, 2500 ps from their mean
# arrival. The AHB-Lite ports, hresetn and chain 5 belong to hclk, the rest to clk. rst_n is
# driven like any other input while the chains shift.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[5]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[5]}]
set fabric_names [lmap port [concat $fabric_inputs $fabric_outputs] {get_full_name $port}]
set core_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $fabric_names && $name ni {clk hclk}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $fabric_names} {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CLOCK CROSSINGS
# The chains never mix clk and hclk, but the functional crossings stay in the netlist. They
# keep the bound of functional mode and no hold check, as the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
