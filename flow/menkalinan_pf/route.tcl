source [file dirname [info script]]/setup.tcl

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build_dir/reports

# GLOBAL ROUTE
# M2 and M3 carry the pin access of the dense rows, so they keep more of
# their tracks in reserve than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
# The router writes the congestion report only where gcells overflow, so
# an empty one stands for none.
close [open $build_dir/reports/route_congestion.rpt w]
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# scan_en is freed for the slew and load repair, as at placement.
set before [instance_masters]
estimate_parasitics -global_routing
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup
repair_timing -hold -hold_margin 6
legalize_changed $before
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_eco.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas -iterations 3 -ratio_margin 20

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/reports/route_maze.log \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

save_stage route
