# Layout tool hooks

# Bound the tree's skew, since the tool's builder otherwise spends skew on
# timing
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}
