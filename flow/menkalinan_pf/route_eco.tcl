source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/route_eco.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build_dir/reports

# REPAIR ON EXTRACTED WIRES
# Setup keeps 5 ps in hand for sign-off's own extraction, which read a few
# ps worse than the flow's, and hold 6 ps, as at the clock stage.
repair_after_route 5 6
check_antennas -report_file $build_dir/reports/route_eco_antennas.rpt

# The design-rule check writes the markers that the stage report counts.
drt::check_drc -output_file $build_dir/reports/route_eco_drc.rpt

save_stage route_eco
