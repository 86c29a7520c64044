set level       $::env(LEVEL)
set corner      $::env(CORNER)
set input_dir   $::env(INPUT_DIR)
set liberty     $::env(LIBERTY)
set sdc_file    $::env(SDC_FILE)
set ports       $::env(PORTS)
set tolerance   $::env(TOLERANCE)
set report_file $::env(REPORT)
set platform    $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/handoff_common.tcl

foreach path [list $input_dir/final.odb $input_dir/final.v $input_dir/final_$corner.spef $liberty $sdc_file] {
  require_file $path
}

# LIBERTY ARCS
proc group_end {text start} {
  set index [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  fail "unbalanced group at $start in $::liberty"
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc numbers {text} {
  return [lmap value [split [string map {\" "" \\ "" \n "" " " ""} $text] ,] {expr {double($value)}}]
}

proc template_index {text name key} {
  set start [string first "lu_table_template($name)" $text]
  if {$start < 0} {
    fail "no template $name in $::liberty"
  }
  set body [string range $text $start [group_end $text $start]]
  if {![regexp "$key\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
    return {}
  }
  return [numbers $values]
}

# First row of a table, and the template that indexes it.
proc table_row {text timing table} {
  set pattern [string cat $table {\((\w+)\) *\{[^\}]*values\(("[^"]*")}]
  if {![regexp $pattern $timing -> template row]} {
    fail "no $table table in an arc of $::liberty"
  }
  if {$template ne "scalar" && [lindex [template_index $text $template index_1] 0] != 0} {
    fail "template $template does not start at a transition of 0"
  }
  return [list $template [numbers $row]]
}

# Delay at the load of the session, between the two nearest indices.
proc at_load {text template row load} {
  set loads [template_index $text $template index_2]
  if {[llength $loads] != [llength $row]} {
    fail "template $template has [llength $loads] loads for a row of [llength $row]"
  }
  for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {incr index} {}
  set low [lindex $loads [expr {$index - 1}]]
  set high [lindex $loads $index]
  set fraction [expr {($load - $low) / ($high - $low)}]
  return [expr {[lindex $row [expr {$index - 1}]] + $fraction * ([lindex $row $index] - [lindex $row [expr {$index - 1}]])}]
}

# Worst arc value of one kind on a pin: setup, hold, late or early output.
proc liberty_value {text pin kind load} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "no pin $pin in $::liberty"
  }
  set end [group_end $text $start]
  # An output's table counts its own net from the pin capacitance up.
  if {![regexp {capacitance : ([\d.]+);} [string range $text $start $end] -> own]} {
    fail "no capacitance on pin $pin in $::liberty"
  }
  set values {}
  set index $start
  while {[set index [string first "timing()" $text $index]] >= 0 && $index < $end} {
    set timing_end [group_end $text $index]
    set timing [string range $text $index $timing_end]
    set index $timing_end
    if {![regexp {related_pin : "clk_core"} $timing]} {
      continue
    }
    regexp {timing_type : (\w+);} $timing -> type
    set early [string match *sdf_cond* $timing]
    switch -- $kind {
      setup { set wanted [expr {$type eq "setup_rising"}] }
      hold { set wanted [expr {$type eq "hold_rising"}] }
      late { set wanted [expr {$type eq "rising_edge" && !$early}] }
      early { set wanted [expr {$type eq "rising_edge" && $early}] }
    }
    if {!$wanted} {
      continue
    }
    if {$kind in {setup hold}} {
      foreach table {rise_constraint fall_constraint} {
        lappend values [lindex [lindex [table_row $text $timing $table] 1] 0]
      }
    } else {
      foreach table {cell_rise cell_fall} {
        lassign [table_row $text $timing $table] template row
        lappend values [at_load $text $template $row [expr {$load + $own}]]
      }
    }
  }
  if {![llength $values]} {
    fail "no $kind arc from clk_core on $pin in $::liberty"
  }
  return [expr {$kind eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

# DESIGN OF ONE CORNER
# The partition is read from its final database, the top flat with the
# partition's netlist and parasitics under each copy.
read_corner_libraries $platform $corner
if {$level eq "pf_channel"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_db $input_dir/final.odb
  read_spef $input_dir/final_$corner.spef
} else {
  set channels [read_flat_top $input_dir $::env(CHANNEL_INPUT_DIR) $corner]
}

# CONSTRAINTS LESS PORT TIMING
# The hand-off constraints of the functional mode, without port delays and
# driving cells, as the timing view was written. Each checked port then
# gets a delay of 0 against the clk_core pin, where the view's arcs start.
set ::clock_tree_built 1
set commands {}
set command ""
foreach line [split [read_text $sdc_file] \n] {
  if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    regexp {^(\S+)} $command -> head
    if {$head ni {set_input_delay set_output_delay set_driving_cell}} {
      append commands $command
    }
    set command ""
  }
}
set check_sdc [file rootname $report_file].sdc
set out [open $check_sdc w]
puts -nonewline $out $commands
close $out
read_sdc $check_sdc

if {$level ne "pf_channel"} {
  flat_partition_timing $channels
}
set_propagated_clock [all_clocks]

# The views hold no clock uncertainty, since the next level applies its own.
set_clock_uncertainty 0 [all_clocks]

set load 4
set text [read_text $liberty]

# The path through one port, with a delay of 0 against clk_core there: the
# constraint at the pin for an input, the delay from the clk_core pin for
# an output.
proc layout_value {port kind} {
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock clk_core $port
    set selection [list -from $port -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
  } else {
    set_output_delay 0 -clock clk_core $port
    set selection [list -to $port -path_delay [expr {$kind eq "late" ? "max" : "min"}]]
  }
  set path [find_timing_paths {*}$selection -group_path_count 1]
  if {[llength $path] != 1} {
    fail "no timed path through [get_full_name $port]"
  }

  # The launch edge need not be the one at 0, so it is read from the report
  # of the same path.
  sta::redirect_string_begin
  report_checks {*}$selection -format full_clock -digits 4
  set report [sta::redirect_string_end]
  if {![regexp {\n\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $report -> launch]} {
    fail "no launch edge in the report of the path through [get_full_name $port]"
  }
  set arrival [expr {[sta::time_sta_ui [$path data_arrival_time]] - $launch}]
  set required [expr {[sta::time_sta_ui [$path data_required_time]] - [sta::time_sta_ui [$path target_clk_time]]}]
  switch -- $kind {
    setup { set value [expr {$arrival - $required}] }
    hold { set value [expr {$required - $arrival}] }
    default { set value $arrival }
  }
  return [list $value [get_full_name [$path pin]]]
}

set measured {}
foreach name $ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "no port $name"
  }
  if {[get_property $port direction] eq "input"} {
    set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
  } else {
    set kind [expr {$corner eq "slow" ? "late" : "early"}]
  }
  lappend measured [list $name $port $kind {*}[layout_value $port $kind]]
}

# The same paths without on-chip variation. The views' constraint arcs
# carry the derates of the paths inside, while their delay arcs carry none,
# like any cell's, and take the next level's derate. Each arc is judged
# against the layout timed that way.
unset_timing_derate
set rows {}
set worst 0
foreach entry $measured {
  lassign $entry name port kind flat endpoint
  set plain [lindex [layout_value $port $kind] 0]
  set value [liberty_value $text $name $kind $load]
  set difference [expr {$value - ($kind in {setup hold} ? $flat : $plain)}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  lappend rows [format "%-24s %-6s %9.1f %9.1f %9.1f %7.1f  %s" $name $kind $value $flat $plain $difference $endpoint]
}

# REPORT
set out [open $report_file w]
puts $out "Timing view of $level at $corner against the same paths timed in the layout, in ps."
puts $out "Inputs give the setup or hold constraint at the pin, outputs the delay from the"
puts $out "clk_core pin, with 0 input transition and a $load fF load, without clock uncertainty."
puts $out "Derated is the layout timed with the constraints' derates, Plain without them. Setup and"
puts $out "hold arcs are judged against Derated, delay arcs (late, early) against Plain, since the"
puts $out "next level derates a view's delay arcs as it does its own cells'. Tolerance $tolerance ps."
puts $out ""
puts $out [format "%-24s %-6s %9s %9s %9s %7s  %s" Port Arc View Derated Plain Diff Endpoint]
foreach row $rows {
  puts $out $row
}
# A miss stands OPEN while signoff/pending lists it under this check's key.
set key handoff_timing_${level}_$corner
set pending [read_pending $::env(PENDING)]
set failed [expr {abs($worst) > $tolerance}]
set summary [format "the view is %+.1f ps off the layout at worst over %d ports (tolerance %s ps)" \
               $worst [llength $rows] $tolerance]
if {$failed && [dict exists $pending $key]} {
  set verdict "OPEN  $key: $summary (pending: [dict get $pending $key])"
  set failed 0
} elseif {$failed} {
  set verdict "FAIL  $key: $summary, and no pending row lists it"
} elseif {[dict exists $pending $key]} {
  set verdict "PASS  $key: $summary; the pending row $key can be removed"
} else {
  set verdict "PASS  $key: $summary"
}
puts $out ""
puts $out $verdict
close $out
puts $verdict
exit $failed
