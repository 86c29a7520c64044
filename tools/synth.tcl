# INPUTS FROM MAKE
set top          $::env(SYNTH_TOP)
set sources      $::env(SYNTH_SOURCES)
set sdc_file     $::env(SYNTH_SDC)
set out_dir      $::env(SYNTH_OUT)
set black_boxes  [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set block_libs   [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
set block_lefs   [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : ""}]
set macros       $::env(SYNTH_MACROS)
set platform     $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(NUM_THREADS)
file mkdir $out_dir

# LIBRARIES
# The slow corner for every threshold voltage. RVT comes first so that it
# sets the units and the flops. The SRAM views are in ns and pF, so they go last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $block_libs {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# CELLS KEPT OUT
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in only after
# the floorplan, so the netlist holds DFFHQN flops that swap one for one.
# Fractional sizes are barred to ease routing, as in the kit's own flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
  ICG*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL keeps its name and polarity, because the
# sign-off RTL check and the scan swap pair flops with the source by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The stages guide the equivalence checker and leave the netlist as it is.
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
