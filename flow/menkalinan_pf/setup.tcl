set design      menkalinan_pf
set build_dir   $::env(BUILD_DIR)
set flow_dir    [file normalize [file dirname [info script]]/..]
set sdc_file    $::env(SDC_FILE)
set partition   pf_channel
set dct_sram    fakeram_256x64
set acc_sram    fakeram7_256x32

set_thread_count $::env(NUM_THREADS)
source $flow_dir/lib/asap7.tcl
source $flow_dir/lib/stage.tcl

# MACROS AND PARTITION VIEWS
# The SRAMs have a typical view only, which serves both corners. Each
# partition view comes as a slow and a fast file, written side by side.
foreach macro [list $dct_sram $acc_sram] {
  read_lef $platform/lef/$macro.lef
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(BLOCK_LIBS) {
  set fast_lib [string map {_slow.lib _fast.lib} $lib]
  if {$fast_lib eq $lib || ![file exists $fast_lib]} {
    error "setup: no fast view beside $lib"
  }
  read_liberty -corner slow $lib
  read_liberty -corner fast $fast_lib
}

# CONSTRAINTS OF THE FLOW
# The stages read the sign-off constraints and then derate the partitions'
# late delays by the 5% that their own constraints set. The timing views'
# clock-to-output arcs carry no derate, and the sign-off constraints leave
# them so for the sake of hold (see there), so without this the repair saw
# the host response outputs about 25 ps better at SS than flat timing across
# the hierarchy, which derates every cell of the partitions (release 1.3:
# -0.9 ps here against -23.0 ps flat, with BUFx2 buffers of 80 ps on the
# top's wires to those ports). Early delays keep the sign-off derate of 1.0.
proc read_flow_constraints {} {
  read_sdc $::sdc_file
  set_timing_derate -cell_delay -late 1.05 [get_cells u_channel*]
}
