#!/usr/bin/env tclsh
# Gates a flow stage on its figures: tclsh scripts/check_flow.tcl LEVEL STAGE.
# Reads build/LEVEL/STAGE.metrics and signoff/pending, prints one line per
# figure, and exits 1 on a miss that signoff/pending does not list.

lassign $argv level stage
if {$level eq "" || $stage eq ""} {
  puts stderr "usage: check_flow.tcl LEVEL STAGE"
  exit 2
}

# FIGURES
set metrics_file build/$level/$stage.metrics
if {![file exists $metrics_file]} {
  puts "FAIL  $level $stage: no figures ($metrics_file is missing)"
  exit 1
}
set figures [dict create]
set handle [open $metrics_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    puts "FAIL  $level $stage: unparsed line in $metrics_file: $line"
    exit 1
  }
  dict set figures {*}$line
}
close $handle

# PENDING ROWS
# The project's own rows have keys without a colon, such as
# flow_pf_channel_place_setup.
set pending [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

set misses 0
proc judge {name ok detail} {
  global level stage pending misses
  set key flow_${level}_${stage}_$name
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } elseif {[dict exists $pending $key]} {
    puts [format "OPEN  %-28s %s (pending: %s)" $name $detail [dict get $pending $key]]
  } else {
    puts [format "FAIL  %-28s %s (no pending row $key)" $name $detail]
    incr misses
  }
}

# Counts that must be zero; each must be in the figures, since a missing
# figure means the report did not run.
set zero_counts {unconstrained_endpoints unmatched_constraints placement_violations illegal_macros unconnected_supplies power_grid_failures port_name_clashes}
if {$stage in {route route_eco final}} {
  lappend zero_counts unrouted_nets router_violations global_route_overflow
}
foreach name $zero_counts {
  if {![dict exists $figures $name]} {
    judge $name 0 "figure missing from $metrics_file"
    continue
  }
  set value [dict get $figures $name]
  judge $name [expr {$value == 0}] $value
}

# SLACK
# Setup per clock and the worst hold, in ps; a clock with no paths reads none.
set setup_seen 0
dict for {name value} $figures {
  if {![regexp {^wns_(.+)$} $name -> clock]} {
    continue
  }
  incr setup_seen
  if {$value eq "none"} {
    puts [format "PASS  %-28s no paths" setup_$clock]
    continue
  }
  judge setup_$clock [expr {$value >= 0}] "$value ps"
}
if {$setup_seen == 0} {
  judge setup 0 "no setup figure in $metrics_file"
}
if {[dict exists $figures hold_wns]} {
  judge hold [expr {[dict get $figures hold_wns] >= 0}] "[dict get $figures hold_wns] ps"
} else {
  judge hold 0 "no hold figure in $metrics_file"
}

if {$misses > 0} {
  puts "FLOW FAIL $level $stage: $misses misses not listed in signoff/pending"
  exit 1
}
puts "FLOW PASS $level $stage"
