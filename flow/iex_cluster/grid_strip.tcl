# Takes the supply wires and pins out of a database, so that flow/iex_cluster/pdn.tcl can build
# another grid on the same placement (flow/iex_cluster/grid_estimate.tcl).
read_db $::env(IN)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
write_db $::env(OUT)
