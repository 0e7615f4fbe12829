# ROW ENDS
# The straps at the ends of the row pass through the tiles unchanged: tile 0's west inputs
# move east one hop per tile, and the inputs beyond tile 7 move west. A tile's timing model has
# no logic, so the constants stop at its first copy and the inputs of the next tiles would be
# left without an arrival. Those inputs are held at their strap values instead. Port bits are
# packed lane, then hop (nearest first), then bit, and hop h of tile t comes from beyond the
# row end once h >= t (h >= 7 - t for the westward buses).
set row_tiles 8
set row_lanes 4
set row_shift_lanes 2
set strap_zero {}
set strap_one {}

proc row_strap {pins tile first bus lanes hops bits} {
  upvar $pins held
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set hop $first} {$hop < $hops} {incr hop} {
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend held "u_tile$tile/$bus\[[expr {($lane * $hops + $hop) * $bits + $bit}]\]"
      }
    }
  }
}

for {set tile 0} {$tile < $row_tiles} {incr tile} {
  set east_first [expr {$row_tiles - 1 - $tile}]
  row_strap strap_zero $tile $tile w_add_sign $row_lanes 6 1
  row_strap strap_zero $tile $tile w_gate_sign $row_lanes 6 2
  row_strap strap_zero $tile $tile w_shamt $row_shift_lanes 7 6
  row_strap strap_zero $tile $tile w_shift_lo $row_shift_lanes 7 8
  row_strap strap_zero $tile $tile w_word_sign $row_lanes 4 1
  row_strap strap_zero $tile $east_first e_cmp $row_lanes 7 2
  row_strap strap_zero $tile $east_first e_shift_hi $row_shift_lanes 7 8

  for {set lane 0} {$lane < $row_lanes} {incr lane} {
    for {set hop $tile} {$hop < 7} {incr hop} {
      set pair [expr {2 * ($lane * 7 + $hop)}]
      lappend strap_one "u_tile$tile/w_look\[$pair\]"
      lappend strap_zero "u_tile$tile/w_look\[[expr {$pair + 1}]\]"
    }
  }
}

# POSITION STRAPS
# Each tile's n_pos is tied to its index. The tile's own constraints bound its paths by two
# periods and check no hold on them, and the row-end check holds these values against the
# netlist.
for {set tile 0} {$tile < $row_tiles} {incr tile} {
  for {set bit 0} {$bit < 3} {incr bit} {
    if {($tile >> $bit) & 1} {
      lappend strap_one "u_tile$tile/n_pos\[$bit\]"
    } else {
      lappend strap_zero "u_tile$tile/n_pos\[$bit\]"
    }
  }
}

# Propagate bits of the lookahead pairs that tile 0 is given, and position bits set
set_case_analysis 1 [get_pins $strap_one]
# Generate bits of those pairs, position bits clear, and the signs, shift amounts, shift bytes and compare pairs from beyond either end
set_case_analysis 0 [get_pins $strap_zero]
