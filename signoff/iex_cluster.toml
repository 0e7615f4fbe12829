include = "signoff/iex_cluster.limits.toml"
design = "designs/iex_cluster.json"
patience = 4

# The tile's views. A trial against stand-in views names another folder with -D.
[vars]
build = "build"                    # -D build=FOLDER judges a build made with make BUILD=FOLDER
tile_views = "build/iex_tile/views"

[files]
synth = "$build/iex_cluster/1_synth.v"
odb = "$build/iex_cluster/6_final.odb"
gds = "$build/iex_cluster/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["ip/fakeregfile_64x64.v"]

[[macro]]
name = "iex_tile"
lef = "$tile_views/iex_tile.lef"
gds = "$build/iex_tile/6_final.gds"
lib = { slow = "$tile_views/iex_tile_SS.lib", typical = "$tile_views/iex_tile_TT.lib", fast = "$tile_views/iex_tile_FF.lib" }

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

# CLOCK-DOMAIN CROSSINGS
# The shift mode needs no entry for rst_n. Its SDC drives rst_n from clk like any other input,
# and sign-off searches that mode for no crossing, so an entry of its own matches nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and reaches only the first stage of u_reset_sync.u_sync, two flops on clk with no reset of their own, so assertion and release are both synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_gate_enable_sync.async_in_reg", "u_count_enable_sync.async_in_reg"]
reason = "MODE bits on hclk, each synchronized to clk by u_gate_enable_sync and u_count_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["counters_ready_reg"]
reason = "core ready, as the counters' side of the handshake sees it, into hclk through u_ahb_slave.u_core_ready_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.gen_request_sync[*].u_request_sync.async_in_reg"]
reason = "counter access request tag (request_tag in u_ahb_slave, named here by the net it drives), a Gray count that steps once per request, into clk through u_counters.gen_request_sync[*].u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.gen_tag_sync[*].u_taken_sync.async_in_reg", "u_ahb_slave.gen_tag_sync[*].u_answered_sync.async_in_reg"]
reason = "taken_tag and answered_tag of u_counters (named here by the nets they drive), Gray counts of the last request taken and answered, into hclk through u_ahb_slave.gen_tag_sync[*].u_taken_sync and u_answered_sync"

[[crossing]]
scheme = "qualified"
from = ["request_select*_reg", "request_write_reg"]
reason = "counter select and write flag, which change on hclk with a new tag, only when the clk side has answered the current tag or, in a tag restart, is seen paused, and are taken on clk only when u_counters.gen_request_sync shows a new tag after the first one since a core reset, with no pause seen"

[[crossing]]
scheme = "synchroniser"
from = ["pause_reg", "restarted_reg"]
reason = "pause and restarted of the tag restart, levels on hclk in u_ahb_slave, into clk through u_counters.u_pause_sync and u_tag_restarted_sync"

[[crossing]]
scheme = "synchroniser"
from = ["paused_reg", "paused_restarted_reg"]
reason = "paused and paused_restarted of u_counters, levels on clk, into hclk through u_ahb_slave.u_paused_sync and u_restarted_sync"

[[crossing]]
scheme = "qualified"
from = ["holding*_reg"]
reason = "holding register, written on clk only when a request is taken and read on hclk only when u_ahb_slave.gen_tag_sync shows that request's tag answered and taken"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes an address phase on ahb_htrans[1] alone, so NONSEQ and SEQ are treated alike and IDLE and BUSY are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "MODE holds bits 1:0 only, STATUS is read-only and a counter write clears the counter whatever the data, so write data bits 31:2 reach no register"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and its chains 4 and 5 are added in the layout, and the tile chains pass the row in shift mode only"

# POWER GRID FEED POINTS
# Bumps 50 um apart for each net, each VDD row 5 um south of a VSS row, each bump where its
# net's M8 strap crosses its M9 strap, as the power grid stage writes them
# (reports/power_sources.toml of iex_cluster).
[power]
sources.VDD = [["M9", 13.580, 24.975], ["M9", 13.580, 74.975], ["M9", 13.580, 124.975], ["M9", 13.580, 174.975], ["M9", 63.580, 24.975], ["M9", 63.580, 74.975], ["M9", 63.580, 124.975], ["M9", 63.580, 174.975], ["M9", 113.580, 24.975], ["M9", 113.580, 74.975], ["M9", 113.580, 124.975], ["M9", 113.580, 174.975], ["M9", 163.580, 24.975], ["M9", 163.580, 74.975], ["M9", 163.580, 124.975], ["M9", 163.580, 174.975], ["M9", 213.580, 24.975], ["M9", 213.580, 74.975], ["M9", 213.580, 124.975], ["M9", 213.580, 174.975], ["M9", 263.580, 24.975], ["M9", 263.580, 74.975], ["M9", 263.580, 124.975], ["M9", 263.580, 174.975], ["M9", 313.580, 24.975], ["M9", 313.580, 74.975], ["M9", 313.580, 124.975], ["M9", 313.580, 174.975], ["M9", 363.580, 24.975], ["M9", 363.580, 74.975], ["M9", 363.580, 124.975], ["M9", 363.580, 174.975], ["M9", 413.580, 24.975], ["M9", 413.580, 74.975], ["M9", 413.580, 124.975], ["M9", 413.580, 174.975]]
sources.VSS = [["M9", 38.580, 29.975], ["M9", 38.580, 79.975], ["M9", 38.580, 129.975], ["M9", 38.580, 179.975], ["M9", 88.580, 29.975], ["M9", 88.580, 79.975], ["M9", 88.580, 129.975], ["M9", 88.580, 179.975], ["M9", 138.580, 29.975], ["M9", 138.580, 79.975], ["M9", 138.580, 129.975], ["M9", 138.580, 179.975], ["M9", 188.580, 29.975], ["M9", 188.580, 79.975], ["M9", 188.580, 129.975], ["M9", 188.580, 179.975], ["M9", 238.580, 29.975], ["M9", 238.580, 79.975], ["M9", 238.580, 129.975], ["M9", 238.580, 179.975], ["M9", 288.580, 29.975], ["M9", 288.580, 79.975], ["M9", 288.580, 129.975], ["M9", 288.580, 179.975], ["M9", 338.580, 29.975], ["M9", 338.580, 79.975], ["M9", 338.580, 129.975], ["M9", 338.580, 179.975], ["M9", 388.580, 29.975], ["M9", 388.580, 79.975], ["M9", 388.580, 129.975], ["M9", 388.580, 179.975]]
