source [file dirname [info script]]/setup.tcl

# The views come from the database with the clock tree, so that the top
# sees the partition's real clock pin load and insertion delay.
read_db $build_dir/clock.odb
file mkdir $build_dir/views

# One view per session, so that the timing model holds the slow corner alone.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_slow $build_dir/views/${design}_slow.lib
}
