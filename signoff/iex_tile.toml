include = ["signoff/iex_tile.limits.toml", "signoff/iex_tile.hops.toml"]
design = "designs/iex_tile.json"
patience = 2

[vars]
build = "build"                    # -D build=FOLDER judges a build made with make BUILD=FOLDER
workload = "test=workload"         # -D workload="test=workload +gating_off" for the gating saving

[files]
synth = "$build/iex_tile/1_synth.v"
odb = "$build/iex_tile/6_final.odb"
gds = "$build/iex_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/iex_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iex_tile.shift.sdc"]


# CLOCK
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# NORTH
[[timing.port]]
name = "n_rs*"
modes = ["func"]
input_ns = [-0.04, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_rr_sel*"
modes = ["func"]
input_ns = [-0.04, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_imm*"
modes = ["func"]
input_ns = [-0.04, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_ex_sel*"
modes = ["func"]
input_ns = [-0.04, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_ctl*"
modes = ["func"]
input_ns = [-0.04, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_gate*"
modes = ["func"]
input_ns = [-0.04, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.08, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_wr_*"
modes = ["func"]
input_ns = [-0.04, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_ld_*"
modes = ["func"]
input_ns = [-0.04, 0.76]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_pos*"
modes = ["func"]
input_ns = [-0.08, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_flags*"
modes = ["func"]
output_ns = [0.0, 0.911]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SOUTH
[[timing.port]]
name = "s_result*"
modes = ["func"]
output_ns = [0.0, 0.711]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ROW CROSSINGS
# Each entry gives hop 0 of a bus. The farther hops arrive a pitch apart and are listed in
# signoff/iex_tile.hops.toml, which make signoff-hops writes from the constraints.
[[timing.port]]
name = "w_add_carry*"
modes = ["func"]
input_ns = [-0.08, 0.465]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_add_carry*"
modes = ["func"]
output_ns = [0.0, 0.621]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "w_add_sign*"
modes = ["func"]
input_ns = [-0.08, 0.62]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_add_sign*"
modes = ["func"]
output_ns = [0.0, 0.466]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "w_gate_sign*"
modes = ["func"]
input_ns = [-0.08, 0.195]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_gate_sign*"
modes = ["func"]
output_ns = [0.0, 0.891]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "w_shamt*"
modes = ["func"]
input_ns = [-0.08, 0.325]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_shamt*"
modes = ["func"]
output_ns = [0.0, 0.761]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "w_shift_lo*"
modes = ["func"]
input_ns = [-0.08, 0.345]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_shift_lo*"
modes = ["func"]
output_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "w_look*"
modes = ["func"]
input_ns = [-0.08, 0.195]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_look*"
modes = ["func"]
output_ns = [0.0, 0.891]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "w_word_sign*"
modes = ["func"]
input_ns = [-0.08, 0.515]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_word_sign*"
modes = ["func"]
output_ns = [0.0, 0.571]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "e_cmp*"
modes = ["func"]
input_ns = [-0.08, 0.465]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "w_cmp*"
modes = ["func"]
output_ns = [0.0, 0.621]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "e_shift_hi*"
modes = ["func"]
input_ns = [-0.08, 0.345]
driver = "BUFx6f_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "w_shift_hi*"
modes = ["func"]
output_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 13

# The neighbour's lockup latch opens on the falling edge
[[timing.port]]
name = "w_scan*"
modes = ["func"]
input_ns = [0.475, 0.76]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "e_scan*"
modes = ["func"]
output_ns = [0.0, 0.411]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN SHIFT
# The earliest arrivals are those of functional mode, since the same trees launch them.
[[timing.port]]
name = "w_scan*"
modes = ["shift"]
input_ns = [4.92, 5.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "n_*"
modes = ["shift"]
input_ns = [-0.04, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.08, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# POSITION STRAP
[[crossing]]
scheme = "static"
from = ["n_pos"]
reason = "position strap, tied to the tile's index by the top; make cluster-row-ends finds each value in the flat netlist"

# SCAN
# The flow swaps every flop for its scan twin after synthesis and stitches four chains after
# placement. Each chain ends in a lockup latch.
[[inserted]]
hold = { scan_en = 0 }
ports = ["w_scan", "e_scan"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["n_ctl[28]", "n_ctl[29]", "n_ctl[38]", "n_ctl[39]"]
reason = "the SLL and SRL bits of lanes 2 and 3: only lanes 0 and 1 shift (SHIFT_LANES), and the scheduler never issues a shift to the others"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, so that the next tile takes the chain half a cycle late"

# POWER
[power]
workload = "$workload"
