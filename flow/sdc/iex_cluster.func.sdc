# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan_en is low, so the flops take their data inputs and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ROW ENDS
source flow/sdc/iex_cluster.row_ends.sdc

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The payload memory has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
# The views leave out the port drivers, which write_timing_model would count into every arc.
if {![info exists iex_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# SCHEDULER INTERFACE
set scheduler_inputs [get_ports {disp_* iss_*}]
set_input_delay {*}$core -max 400 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs

# LOAD WRITEBACK
set load_inputs [get_ports ldwb_*]
set_input_delay {*}$core -max 560 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs

# RESULTS, CANCELS AND READY
set core_outputs [get_ports {res_* cancel_* cluster_ready}]
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-LITE
# hresetn is asserted and released synchronously to hclk, so it takes the bus budget.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 800 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 800 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN PORTS
# The chains carry no data in this mode. Their ports keep the share of the period that the
# tester has in shift mode, a quarter, so that every endpoint stays constrained. Chain 5 runs
# on hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 278 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 278 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[5]}]

# CORE RESET
# rst_n is asynchronous and goes only to the first stage of its two-flop synchronizer. Its
# edge must reach that flop within one core cycle, and a hold check has no meaning for it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing ends in a synchronizer or in a register that
# is held while a handshake settles. The bound keeps each crossing within one cycle of the
# faster clock, and no hold check applies. Clock groups would drop the bound as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
