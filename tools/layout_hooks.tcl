# Steps of the flow that the router does with commands of its own. The flow
# scripts call these procs by name; another router needs its own copy.

# REPAIR AFTER DETAILED ROUTING
# Rounds of repair on extracted wires, each routed and extracted again;
# a round that makes timing worse is undone.
proc repair_after_route {setup_margin hold_margin} {
  global platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# CLOCK TREE SKEW BOUND
# Options that keep the tree builder from spending skew on data paths.
proc clock_tree_skew_bound {skew} {
  return [list -max_skew $skew]
}
