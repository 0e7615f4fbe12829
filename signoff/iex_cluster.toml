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

