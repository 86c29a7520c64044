# Reports of a saved stage, in a session of its own so that they show the
# database as the next stage reads it.
set stage $::env(STAGE)
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# Reports read the functional mode as sign-off does, with the test pins held.
set ::flow_shift_hold 0

read_db $build_dir/$stage.odb
set clocked [expr {$stage in {clock eco route route_eco final}}]
if {$clocked} {
  set ::clock_tree_built 1
}

# Every name in the constraints must match, so the warnings of the read
# are caught and counted.
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set sdc_unmatched [regexp -all -line {not found|does nothing} $sdc_messages]
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route route_eco final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
} elseif {$stage ne "floorplan"} {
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
set counts [dict create cells 0 macros 0 taps 0 fill 0 flops 0 scan_flops 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match {FILLER*} $name] || [string match {DECAP*} $name]} {
    dict incr counts fill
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
# One path per group comes back, so the worst hold is the least of them.
set hold [find_timing_paths -path_delay min -group_path_count 1]
if {[llength $hold]} {
  set worst_hold [tcl::mathfunc::min {*}[lmap path $hold {get_property $path slack}]]
  lappend figures hold_wns [format %.1f $worst_hold]
}

# CHECKS FOR CI
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
# Ports that nothing inside reads or drives, and output ports that carry a
# forwarded clock, are listed but not counted: no path ends at them.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained 0
set unconstrained_ignored 0
foreach line [split $setup_messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      incr unconstrained_ignored
      continue
    }
    if {$name in $clock_sources} {
      incr unconstrained_ignored
      continue
    }
  }
  incr unconstrained
}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages -> listed]
    && $listed != $unconstrained + $unconstrained_ignored} {
  error "report: $listed unconstrained endpoints listed, [expr {$unconstrained + $unconstrained_ignored}] read"
}
set out [open $report_dir/${stage}_unconstrained.rpt w]
puts -nonewline $out $setup_messages
close $out
lappend figures unmatched_constraints $sdc_unmatched unconstrained_endpoints $unconstrained unconstrained_ports_unused $unconstrained_ignored

# check_placement stops at the first failing kind and names its count.
if {$stage ne "floorplan"} {
  set placement_violations 0
  if {[catch {check_placement -verbose} message]} {
    puts "report: $message"
    set placement_violations 1
    regexp {(\d+)} $message -> placement_violations
  }
  lappend figures placement_violations $placement_violations
}

# Macros must lie inside the core, on the manufacturing grid, and apart.
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macro_boxes {}
set macros_illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set illegal [expr {$x % $grid || $y % $grid
                     || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                     || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
  foreach other $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set illegal 1
    }
  }
  lappend macro_boxes $box
  incr macros_illegal $illegal
}
lappend figures illegal_macros $macros_illegal

# Supply pins of instances that no net reaches, and grids that do not
# reach every pin of their net.
set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_supply
    }
  }
}
set grid_failures 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "report: power grid of [$net getName]: $message"
      incr grid_failures
    }
  }
}
lappend figures unconnected_supplies $unconnected_supply power_grid_failures $grid_failures

# A net that carries a port's name but not the port is joined to the port
# by a netlist written from the DEF.
set port_name_clashes 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    puts "report: net [$net getName] carries a port's name but not the port"
    incr port_name_clashes
  }
}
lappend figures port_name_clashes $port_name_clashes

# Routed stages also count nets without wires and the router's markers,
# which the stage writes to its own report.
if {$stage in {route route_eco final}} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set drc_file $report_dir/[expr {$stage eq "route" ? "route" : "route_eco"}]_drc.rpt
  if {![file exists $drc_file]} {
    error "report: $drc_file is missing"
  }
  set in [open $drc_file]
  set drc [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  lappend figures unrouted_nets $unrouted router_violations $drc

  # Gcell edges over their adjusted capacity after the first global route.
  set congestion_file $report_dir/route_congestion.rpt
  if {![file exists $congestion_file]} {
    error "report: $congestion_file is missing"
  }
  set in [open $congestion_file]
  lappend figures global_route_overflow [regexp -all -line {^violation type} [read $in]]
  close $in
}

set out [open $build_dir/$stage.metrics w]
foreach {key value} $figures {
  puts $out "$key $value"
}
close $out
puts "$design $stage: $figures"

if {$sdc_unmatched > 0} {
  error "report: $sdc_unmatched constraint names match nothing in $sdc_file"
}
