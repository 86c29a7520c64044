source [file dirname [info script]]/setup.tcl

read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# REPAIR ROUND
# Timed on global routes, as the clock stage balanced the trunk on them.
global_route
estimate_parasitics -global_routing
set before [instance_masters]
repair_timing -setup
repair_timing -hold -hold_margin -1
legalize_changed $before
check_placement

save_stage eco
