include = "signoff/iex_cluster.limits.toml"
design = "designs/iex_cluster.json"
patience = 4

[files]
synth = "build/iex_cluster/1_synth.v"
odb = "build/iex_cluster/6_final.odb"
gds = "build/iex_cluster/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["ip/fakeregfile_64x64.v"]

[[macro]]
name = "iex_tile"
lef = "build/iex_tile/views/iex_tile.lef"
gds = "build/iex_tile/6_final.gds"
lib = { slow = "build/iex_tile/views/iex_tile_SS.lib", typical = "build/iex_tile/views/iex_tile_TT.lib", fast = "build/iex_tile/views/iex_tile_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/iex_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iex_cluster.shift.sdc"]


# PORTS THE SPECIFICATION LEAVES TO THE IMPLEMENTATION
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.800]            # synchronous to hclk, as the AHB-Lite inputs
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
