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
