# Netlist and parasitics of the final database, next to its DEF. The kit
# has one set of extraction rules, so the three corners share one wire
# extraction and differ in their cell libraries only.
proc write_final_views {} {
  global build_dir design platform
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*} $build_dir/final.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/final_slow.spef
  foreach corner {typical fast} {
    file copy -force $build_dir/final_slow.spef $build_dir/final_$corner.spef
  }
}
