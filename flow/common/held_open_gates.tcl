# CLOCK GATES HELD OPEN, FOR FLAT TIMING WITH OPENSTA
# OpenSTA disables the clock arc of a clock gate whose enable is a constant 1, so every register
# behind such a gate is left without a clock, and the paths from and to it are never timed. In
# iex_cluster the position straps hold the operand gates of tiles 0 and 1 open this way (eight
# gates). A gate held open is a buffer of its clock. Flat timing therefore links the design, reads
# its constraints, lists the enables held at 1 with held_open_enables, links the design again,
# and detaches those enables with detach_enables before it reads parasitics and constraints.

# Enable pins of the ASAP7 clock gates (ICG*) whose logic value is a constant 1, by full name.
proc held_open_enables {} {
  set held {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins -quiet [get_full_name $cell]/ENA]
    if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held [get_full_name $enable]
    }
  }
  return $held
}

# Disconnects each named pin from its net; call it on a freshly linked design.
proc detach_enables {names} {
  foreach name $names {
    set pin [get_pins $name]
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
}
