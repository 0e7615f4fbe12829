# ROW ENDS
# The straps at the ends of the row pass through the tiles unchanged: tile 0's west inputs
# move east one byte position per tile, and the inputs beyond tile 7 move west. A tile's timing
# model has no logic, so the constants stop at its first copy and the inputs of the next tiles
# would be left without an arrival. Those inputs are held at their strap values instead. Port
# bits are packed lane, then byte or pair position (nearest first), then bit.
set row_tiles 8
set row_positions 7
set row_shift_lanes 2
set row_lanes 4
set row_word_byte 3
set strap_zero {}
set strap_one {}
for {set tile 0} {$tile < $row_tiles} {incr tile} {
  for {set lane 0} {$lane < $row_lanes} {incr lane} {
    # The word sign starts at byte 3, so the tiles up to it pass on tile 0's strap.
    if {$tile <= $row_word_byte} {
      lappend strap_zero "u_tile$tile/w_word_sign\[$lane\]"
    }
    for {set position 0} {$position < $row_positions} {incr position} {
      set pair [expr {2 * ($lane * $row_positions + $position)}]
      set byte [expr {8 * ($lane * $row_positions + $position)}]
      if {$position >= $tile} {
        lappend strap_one "u_tile$tile/w_look\[$pair\]"
        lappend strap_zero "u_tile$tile/w_look\[[expr {$pair + 1}]\]"
        if {$lane < $row_shift_lanes} {
          for {set bit 0} {$bit < 8} {incr bit} {
            lappend strap_zero "u_tile$tile/w_shift_lo\[[expr {$byte + $bit}]\]"
          }
        }
      }
      if {$position >= $row_tiles - 1 - $tile} {
        lappend strap_zero "u_tile$tile/e_cmp\[$pair\]" "u_tile$tile/e_cmp\[[expr {$pair + 1}]\]"
        if {$lane < $row_shift_lanes} {
          for {set bit 0} {$bit < 8} {incr bit} {
            lappend strap_zero "u_tile$tile/e_shift_hi\[[expr {$byte + $bit}]\]"
          }
        }
      }
    }
  }
}

# Propagate bits of the lookahead pairs that tile 0 is given
set_case_analysis 1 [get_pins $strap_one]
# Generate bits of those pairs, word signs, and the shift bytes and compare pairs from beyond either end
set_case_analysis 0 [get_pins $strap_zero]
