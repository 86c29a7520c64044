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
scan_stitch 2 1 20

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage place
