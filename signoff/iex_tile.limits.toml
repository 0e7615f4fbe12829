# Byte-slice tile of the integer execution cluster: one master, eight placements.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 cells per tile

[limits]
ir_drop_pct = 0.8                  # the tile's share of the 3% rail budget, a third above its routed 0.60%; the top holds the other 2.2%

[routing]
top_layer = "M6"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.030]

# OUTLINE, FROZEN WITH THE RTL
[[goal]]
figure = "die_area_um2"            # 48.816 x 120.420 um, the outline of 54% utilization
max = 5879
