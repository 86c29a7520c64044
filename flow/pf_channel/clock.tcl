source [file dirname [info script]]/setup.tcl

read_db $build_dir/place.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6

# CLOCK TREE
# Skew is held to half the specification's 120 ps, so that the tree
# builder does not spend the rest on data paths.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -max_skew 60

# The constraints move the link clock's root to the gate's input once the
# tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR
# Hold keeps 6 ps in hand for the copies' timing across the hierarchy,
# which read a few ps worse than the block alone.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

save_stage clock
