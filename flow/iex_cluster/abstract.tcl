read_db $::env(IN)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
