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
foreach macro [list $dct_sram $acc_sram] {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
