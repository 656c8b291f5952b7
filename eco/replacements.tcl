# ============================================================================
# replacements.tcl : replacement cells of the banned cells
# ============================================================================
# Read by the ECO and by the generator of its reference netlist, so that both
# rewrite every banned cell alike. [replacement CELL PAIR] gives nothing for
# a cell that is not banned, one master for a swap in place, or an output
# gate and a feed gate with their wiring for a split. Each wiring entry names
# a pin of the new gate and the old pin whose net it takes, or "pair" for the
# net between the two gates. PAIR (A or B) is the input pair of a two-pair
# cell that stays on the output gate.

proc replacement {cell pair} {
  switch -glob -- $cell {
    sg13g2_a21oi_1 {
      return sg13g2_a21oi_2
    }
    sg13g2_dlygate4sd*_1 {
      # The ECO's hold repair puts the delay back with buffers.
      return sg13g2_buf_1
    }
    sg13g2_o21ai_1 {
      return {sg13g2_nand2_1 {A pair B B1 Y Y} sg13g2_or2_1 {A A1 B A2 X pair}}
    }
    sg13g2_a22oi_1 {
      if {$pair eq "B"} {
        return {sg13g2_a21oi_2 {A1 B1 A2 B2 B1 pair Y Y} sg13g2_and2_1 {A A1 B A2 X pair}}
      }
      return {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 pair Y Y} sg13g2_and2_1 {A B1 B B2 X pair}}
    }
    sg13g2_a221oi_1 {
      if {$pair eq "B"} {
        return {sg13g2_a21oi_2 {A1 B1 A2 B2 B1 pair Y Y} sg13g2_a21o_1 {A1 A1 A2 A2 B1 C1 X pair}}
      }
      return {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 pair Y Y} sg13g2_a21o_1 {A1 B1 A2 B2 B1 C1 X pair}}
    }
  }
  return {}
}

# Output pair of each two-pair cell, from the table of banned_cells.tcl
proc read_output_pairs {path} {
  set pairs [dict create]
  set channel [open $path r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell first second pair
    dict set pairs $name $pair
  }
  close $channel
  return $pairs
}
