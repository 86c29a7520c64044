source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/final.tcl

read_db $build_dir/route_eco.odb

# FILL
# Plain fillers of every threshold voltage, since a filler must match the
# implant of its neighbours. Decap cells are left out after routing, where
# their metal can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

save_stage final
write_final_views
