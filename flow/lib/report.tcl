# Reports of a saved stage, in a session of its own so that they show the
# database as the next stage reads it.
set stage $::env(STAGE)
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

read_db $build_dir/$stage.odb
if {$stage in {clock eco}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$stage in {clock eco}} {
  set_propagated_clock [all_clocks]
}
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
}

# Worst and total setup slack of the endpoints of one clock.
proc clock_slack {clock} {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  return [list $wns [format %.1f $total] [llength $ends]]
}

# TIMING AND AREA
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 50 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end \
  -digits 1 > $report_dir/${stage}_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
report_design_area > $report_dir/${stage}_area.rpt

# FIGURES
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 macros 0 taps 0 flops 0 scan_flops 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match *_SL $name]} { dict incr counts slvt }
}

set figures [list stage $stage \
               core_um2 [format %.0f $core_area] \
               cell_um2 [format %.0f $cell_area] \
               macro_um2 [format %.0f $macro_area] \
               utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
               slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]]
lappend figures {*}$counts
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  lassign [clock_slack $name] wns tns failing
  lappend figures wns_$name $wns tns_$name $tns failing_$name $failing
}
set hold [find_timing_paths -path_delay min -group_path_count 1]
if {[llength $hold]} {
  lappend figures hold_wns [format %.1f [get_property [lindex $hold 0] slack]]
}

set out [open $build_dir/$stage.metrics w]
foreach {key value} $figures {
  puts $out "$key $value"
}
close $out
puts "$design $stage: $figures"
