set mode         $::env(MODE)
set corner       $::env(CORNER)
set sdc_file     $::env(SDC_FILE)
set report_file  $::env(REPORT)
set pending_file $::env(PENDING)
set platform     $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/flat_common.tcl

# INPUTS
foreach name {TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF} {
  require_file $::env($name)
}
require_file $sdc_file

# LIBRARIES OF THE CORNER
read_corner_libraries $platform $corner

# NETLISTS
# The partition's netlist is read once and serves all four copies.
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design menkalinan_pf
set channels [channel_instances]

# PARASITICS
# Read ahead of the constraints, whose port budgets count from the mean
# clock arrival that the wires give.
read_spef $::env(TOP_SPEF)
foreach channel $channels {
  read_spef -path $channel $::env(CHANNEL_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
add_partition_constraints $mode $channels
set_propagated_clock [all_clocks]
set unannotated [unannotated_drivers]

# REGISTER TO REGISTER
# Paths between registers alone, ports aside, for the crossings between
# the band and the partitions.
set internal {}
foreach delay {max min} {
  set worst [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
               -group_path_count 1]
  if {[llength $worst]} {
    lappend internal [format %.1f [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]]
  } else {
    lappend internal none
  }
  if {[llength $worst]} {
    report_checks -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -format full_clock_expanded -digits 1 >> [file rootname $report_file]_paths.rpt
  }
}

# SLACK PER PATH GROUP
set groups [lsort [sta::path_group_names]]
if {[llength $groups] == 0} {
  fail "no path groups: the constraints define no checked paths"
}
set rows {}
foreach group $groups {
  set row [list $group]
  foreach delay {max min} {
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach end $failing {
      if {[get_property $end slack] < 0} {
        incr count
      }
    }
    if {[llength $worst]} {
      lappend row [format %.1f [get_property [lindex $worst 0] slack]] $count
    } else {
      lappend row none 0
    }
  }
  lappend rows $row
}

# JUDGEMENT
set pending [read_pending $pending_file]
set lines {}
lappend lines "Flat timing of menkalinan_pf, mode $mode, corner $corner"
lappend lines "Partitions: [join $channels {, }]"
lappend lines "Drivers without parasitics: $unannotated"
lappend lines "Register to register: setup [lindex $internal 0] ps, hold [lindex $internal 1] ps"
lappend lines ""
lappend lines [format "%-24s %12s %8s %12s %8s" "Path group" "Setup (ps)" Failing "Hold (ps)" Failing]
set worst_setup ""
set worst_hold ""
foreach row $rows {
  lassign $row group setup setup_failing hold hold_failing
  lappend lines [format "%-24s %12s %8d %12s %8d" $group $setup $setup_failing $hold $hold_failing]
  if {$setup ne "none" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "none" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
lappend lines ""

set misses 0
foreach {check worst} [list setup $worst_setup hold $worst_hold] {
  set key own_flat_${mode}_${corner}_$check
  if {$worst eq ""} {
    lappend lines "FAIL  $key: no $check paths were timed"
    incr misses
  } elseif {$worst >= 0} {
    lappend lines "PASS  $key: worst $worst ps"
  } elseif {[dict exists $pending $key]} {
    lappend lines "OPEN  $key: worst $worst ps (pending: [dict get $pending $key])"
  } else {
    lappend lines "FAIL  $key: worst $worst ps, and no pending row lists $key"
    incr misses
  }
}
if {$unannotated > 0} {
  lappend lines "FAIL  own_flat_${mode}_${corner}_parasitics: $unannotated drivers have no parasitics"
  incr misses
}

# REPORTS
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

set paths_file [file rootname $report_file]_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $paths_file

if {$misses > 0} {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
