source [file dirname [info script]]/setup.tcl

read_db $build_dir/place.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M7 -clock M2-M7

# CLOCK TREE
# The partitions' clock pins are sinks of the tree, timed by their views.
# Skew is held to half the specification's 120 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -max_skew 60

# Divided clocks move their roots once the tree exists, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

save_stage clock
