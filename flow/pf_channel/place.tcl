source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_db $build_dir/floorplan.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.72

# SCAN CHAINS
# Columns of 10 um keep each chain to a strip of the partition and the
# shift wires short.
set scan_keep_out {u_link_clock.divider_q*}
scan_stitch 8 1 10 clk_core clk_link

# The port buffers came before the chains, so the scan outputs get theirs
# now, between the last flop and the pin.
foreach port [get_ports scan_out*] {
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
check_placement

save_stage place
