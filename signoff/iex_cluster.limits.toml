# Integer execution cluster top: payload memories, width tags, replay control,
# AHB-Lite registers and the row of eight byte-slice tiles.
kind = "block"
kit = "asap7"
cells = 24000                      # twice the estimate of 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.2                  # the top's share of the 3% rail budget; each tile holds the other 0.8%

[routing]
top_layer = "M7"

# No [power.macro_mw]: sign-off takes only an adder above zero, so each payload memory is
# counted at its Liberty power, 4.98 mW at 900 MHz (4.84 mW on its two clock pins, 0.13 mW of
# leakage), above the 2 mW that the specification assumes. The top's drop is judged at that
# heavier load.

[timing]
max_delay_ns = 1.0                 # clock-domain crossings and asynchronous resets

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.030]

# FABRIC CLOCK
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                    # 500 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz on both clock ports
uncertainty_ns = [0.008, 0.030]

# SCHEDULER INTERFACE
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cancel_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cluster_ready"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# LOAD WRITEBACK
[[timing.port]]
name = "ldwb_*"
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# RESULTS
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-LITE
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD AND CHAIN RUNS OF THE BENCH
[[goal]]
figure = "bench_ops_per_kcycle"    # FIGURE ops_per_kcycle: results per 1000 cycles, sustained
min = 4000

[[goal]]
figure = "bench_chain_per_kcycle"  # FIGURE chain_per_kcycle: dependent narrow adds per 1000 cycles on one lane
min = 1000

[[goal]]
figure = "bench_latency_max"       # FIGURE latency_max: grant to result in core cycles, worst in the workload run
max = 8

[[goal]]
figure = "latency_spread"          # the latency is fixed
value = "bench_latency_max - bench_latency_min"
max = 0

# OUTLINE, FROZEN WITH THE RTL
[[goal]]
figure = "die_area_um2"            # 432.000 x 184.950 um: the row of eight tiles at 54% with 4 um channels, and the north and south strips
max = 79899
