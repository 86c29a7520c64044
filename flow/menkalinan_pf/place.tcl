source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_db $build_dir/floorplan.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
# One buffer per port, placed in the strip beside its partition.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
scan_stitch 2 1 20 clk_core clk_cfg

# The port buffers came before the chains, so the scan outputs get theirs
# now, between the last flop and the pin.
foreach port [get_ports {scan_out[*]}] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name scan_out_buffer -net_name scan_out_net
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# GLOBAL ROUTE ESTIMATE
# The partitions' scan chains run up to 430 um from the north pins. Their
# repeated wires lie on M6 and M7, and the average wire of the placement
# estimate makes them about 130 ps too slow, so the top is repaired again
# on the global routes, which take seconds here.
global_route
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

save_stage place
