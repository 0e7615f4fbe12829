include = "signoff/iex_tile.limits.toml"
design = "designs/iex_tile.json"
patience = 2

[files]
synth = "build/iex_tile/1_synth.v"
odb = "build/iex_tile/6_final.odb"
gds = "build/iex_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/iex_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iex_tile.shift.sdc"]

