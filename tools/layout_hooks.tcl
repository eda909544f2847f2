# Layout tool hooks

# Bound the tree's skew, since the tool's builder otherwise spends skew on
# timing
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}

# Pad only the ends that miss the hold margin where a level asks for it.
# Without this the repair also pads ends that meet the margin narrowly,
# which on the top's extracted wires put 1,412 cells where 265 ends were
# under the margin.
proc hold_repair_options {} {
  if {[info exists ::hold_pad_met_ends] && !$::hold_pad_met_ends} {
    return [list -hold_missed_only]
  }
  return {}
}
