set corner       $::env(CORNER)
set sdc_file     $::env(SDC_FILE)
set channel_sdc  $::env(CHANNEL_SDC_FILE)
set report_file  $::env(REPORT)
set pending_file $::env(PENDING)
set platform     $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/flat_common.tcl

# LIMITS (ps)
set core_insertion_limit    650
set divided_insertion_limit 765
set skew_limit              120
set gated_offset_limit      30
set clock_slew_limit        60

# INPUTS
foreach name {TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF} {
  require_file $::env($name)
}
require_file $sdc_file
require_file $channel_sdc

# DESIGN, FUNCTIONAL MODE
read_corner_libraries $platform $corner
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design menkalinan_pf
set channels [channel_instances]

read_spef $::env(TOP_SPEF)
foreach channel $channels {
  read_spef -path $channel $::env(CHANNEL_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_top_constraints $sdc_file $channels
read_partition_constraints $channel_sdc $channels
apply_partition_bounds
set_propagated_clock [all_clocks]
set unannotated [unannotated_drivers]

# Latencies are read without the derates for on-chip variation, which the
# slack checks carry. The late arrival is taken, because a divided clock
# reaches its flops over both edges of the divider output.
unset_timing_derate

# ARRIVALS
# Late arrival of the rising edge of one clock at a pin, or an empty string
# where that edge does not arrive.
proc latency {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

proc require_latency {clock pin} {
  set arrival [latency $clock $pin]
  if {$arrival eq ""} {
    fail "$clock does not arrive at [get_full_name $pin]"
  }
  return $arrival
}

proc clock_pin_of {cell} {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "no single clock pin on [get_full_name $cell]"
  }
  return $clock_pin
}

# CLOCKS AND THEIR MAKERS
# Forwarded clocks leave at ports and clock no flops. A register that makes
# a generated clock (a divider's output register) is no sink of that
# clock's tree.
set clocks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![string match *_fwd $name]} {
    lappend clocks $name
  }
}
set clocks [lsort $clocks]

set clock_makers [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -only_cells] {
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
        dict lappend clock_makers [get_full_name $cell] [get_full_name $clock]
      }
    }
  }
}

# The module of each divider, from the name of its output register. The
# flattened names join levels with a dot.
set divider_modules [dict create]
dict for {cell made} $clock_makers {
  set module [string range $cell 0 [expr {[string last . $cell] - 1}]]
  if {$module eq ""} {
    fail "the register $cell that makes [join $made {, }] sits in no module"
  }
  dict lappend divider_modules $module {*}$made
}

# SINKS
# Every flop clock pin of each clock with its latency; SRAM clock pins are
# balanced apart and are no sinks. Clock makers are kept apart, because
# they are counted in their divider's row but not in the clock's figures,
# as in the earlier reports.
set sinks_of [dict create]
set makers_of [dict create]
foreach clock $clocks {
  set sinks [dict create]
  set makers [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [latency $clock $pin]
    if {$arrival eq ""} {
      continue
    }
    if {[dict exists $clock_makers [get_full_name $cell]]} {
      dict set makers [get_full_name $pin] $arrival
    } else {
      dict set sinks [get_full_name $pin] $arrival
    }
  }
  if {[dict size $sinks] == 0} {
    fail "clock $clock reaches no flops"
  }
  dict set sinks_of $clock $sinks
  dict set makers_of $clock $makers
}

# STATISTICS AND JUDGEMENT
# Count, earliest, mean and latest latency of a dict of pins, with the
# pins of the earliest and the latest.
proc spread {arrivals} {
  set earliest ""
  set latest ""
  set sum 0.0
  dict for {pin arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  set count [dict size $arrivals]
  return [list $count [lindex $earliest 0] [expr {$sum / $count}] [lindex $latest 0] \
            [lindex $earliest 1] [lindex $latest 1]]
}

set results {}
proc judge {key value limit detail} {
  global results
  lappend results [list $key $value $limit $detail]
}

proc insertion_limit {clock} {
  expr {$clock eq "clk_core" ? $::core_insertion_limit : $::divided_insertion_limit}
}

# One row of a table of flop groups, judged against the insertion limit of
# its clock and the skew limit unless it is only reported. An empty group
# fails either way.
set group_lines {}
proc group_row {table label clock arrivals {judged 1}} {
  upvar 1 $table lines
  if {[dict size $arrivals] == 0} {
    judge within_$clock "" $::skew_limit "$label: no flops in the group"
    lappend lines [format "%-34s %-10s %6s" $label $clock 0]
    return
  }
  lassign [spread $arrivals] count earliest mean latest
  set skew [expr {$latest - $earliest}]
  set line [format "%-34s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $label $clock $count $earliest $mean $latest $skew]
  if {!$judged} {
    append line "  reported only"
  }
  lappend lines $line
  if {$judged} {
    judge within_$clock $skew $::skew_limit "$label, $count flops"
    judge insertion_$clock $latest [insertion_limit $clock] "$label, $count flops"
  }
}

proc select {arrivals pattern {exclude ""}} {
  dict filter $arrivals script {pin arrival} {
    expr {[string match $pattern $pin] && ($exclude eq "" || ![string match $exclude $pin])}
  }
}

# WITHIN EACH CLOCK
# The skew within a clock counts the flops that its tree balances against
# each other. The divider registers are clocked ahead of the tree on
# purpose and are left out here, and reported in rows of their own.
proc outside_dividers {arrivals} {
  dict filter $arrivals script {pin arrival} {
    set inside 0
    foreach module [dict keys $::divider_modules] {
      if {[string match $module.* $pin]} {
        set inside 1
        break
      }
    }
    expr {!$inside}
  }
}

foreach clock $clocks {
  set balanced [dict get $sinks_of $clock]
  if {![get_property [get_clocks $clock] is_generated]} {
    set balanced [outside_dividers $balanced]
  }
  if {[dict size $balanced] == 0} {
    fail "clock $clock reaches no flops outside the dividers"
  }
  lassign [spread $balanced] count earliest mean latest first last
  judge within_$clock [expr {$latest - $earliest}] $skew_limit \
    "$count flops, [format %.1f $earliest] to [format %.1f $latest] ps"
  judge insertion_$clock $latest [insertion_limit $clock] "latest at $last"
}

# FLOP GROUPS
set core [dict get $sinks_of clk_core]
set core_makers [dict get $makers_of clk_core]
set band [dict filter $core script {pin arrival} {
  set inside 0
  foreach prefix [concat [lmap channel $channels {string cat $channel /}] [lmap module [dict keys $divider_modules] {string cat $module .}]] {
    if {[string match $prefix* $pin]} {
      set inside 1
      break
    }
  }
  expr {!$inside}
}]
group_row group_lines "band" clk_core $band
group_row group_lines "all outside the dividers" clk_core [outside_dividers $core]
group_row group_lines "all, as in earlier reports" clk_core $core 0

set divider_notes {}
set cfg_modules 0
dict for {module made} $divider_modules {
  set inside_channel ""
  foreach channel $channels {
    if {[string match $channel/* $module]} {
      set inside_channel $channel
    }
  }
  if {$inside_channel ne ""} {
    continue
  }
  if {"clk_cfg" in $made} {
    incr cfg_modules
  }
  set flops [dict merge [select $core $module.*] [select $core_makers $module.*]]
  group_row group_lines "/4 divider $module" clk_core $flops 0
  lappend divider_notes "/4 divider flops: [join [lsort [lmap pin [dict keys $flops] {file dirname $pin}]] {, }]"
}
if {$cfg_modules != 1} {
  fail "expected one /4 divider module that makes clk_cfg in the band, found $cfg_modules"
}

# Flops whose clock pin is driven by a register-array clock gate. The
# link-down gate lies on the link clock and drives no clk_core flop.
proc behind_array_gates {arrivals} {
  dict filter $arrivals script {pin arrival} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    expr {[llength $driver] == 1 && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}
  }
}

foreach channel $channels {
  regexp {(\d+)$} $channel -> number
  set link_module ""
  dict for {module made} $divider_modules {
    if {[string match $channel/* $module] && "clk_link$number" in $made} {
      set link_module $module
    }
  }
  if {$link_module eq ""} {
    fail "no /2 divider register was found under $channel"
  }
  set channel_core [select $core $channel/* $link_module.*]
  group_row group_lines "$channel core" clk_core $channel_core
  set gated [behind_array_gates $channel_core]
  set free_running [dict remove $channel_core {*}[dict keys $gated]]
  group_row group_lines "$channel core, gated" clk_core $gated
  group_row group_lines "$channel core, free-running" clk_core $free_running
  if {[dict size $gated] > 0 && [dict size $free_running] > 0} {
    set offset [expr {[lindex [spread $gated] 2] - [lindex [spread $free_running] 2]}]
    judge gated_offset_$channel [expr {abs($offset)}] $gated_offset_limit \
      [format "mean of the gated flops %+.1f ps from the free-running ones" $offset]
  }
  set flops [dict merge [select $core $link_module.*] [select $core_makers $link_module.*]]
  group_row group_lines "$channel /2 divider" clk_core $flops 0
  lappend divider_notes "/2 divider flops of $channel: [join [lsort [lmap pin [dict keys $flops] {file dirname $pin}]] {, }]"
  group_row group_lines "$channel link" clk_link$number [dict get $sinks_of clk_link$number]
}
group_row group_lines "band" clk_cfg [dict get $sinks_of clk_cfg]

# CLOCK PIN SLEW
# The worst rising slew at the clock pin of any flop, the gated flops
# included. The limit holds at the typical corner, as sign-off sets it for
# the clock pins; the other corners are reported only.
set slew_lines {}
foreach clock $clocks {
  set worst ""
  dict for {pin arrival} [dict merge [dict get $sinks_of $clock] [dict get $makers_of $clock]] {
    set slew [get_property [get_pins $pin] slew_max_rise]
    if {$slew eq ""} {
      fail "no slew at the clock pin $pin"
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $pin]
    }
  }
  lassign $worst slew pin
  lappend slew_lines [format "%-12s %8.1f  %s" $clock $slew $pin]
  if {$corner eq "typical"} {
    judge clock_slew_$clock $slew $clock_slew_limit "worst at $pin"
  }
}

# CROSSINGS
# The flops that exchange data between clk_core and a divided clock are the
# launch and capture registers of the paths between them, in either
# direction, with up to ten launching flops for each endpoint. The skew of
# a pair is the capture latency less the launch one. A clock gate's enable
# check is no pair of flops: the link gate stands at the head of the link
# tree by design.
set crossing_lines {}
foreach clock $clocks {
  if {$clock eq "clk_core"} {
    continue
  }
  set pairs [dict create]
  set core_side [dict create]
  set divided_side [dict create]
  set skipped 0
  foreach {from to} [list clk_core $clock $clock clk_core] {
    set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint]
    foreach end $ends {
      set capture [get_property $end endpoint_clock_pin]
      set start [get_property $end startpoint]
      if {$capture eq "" || [object_kind $start] eq "Port"} {
        incr skipped
        continue
      }
      if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} {
        continue
      }
      set launch [clock_pin_of [get_cells -of_objects $start]]
      set launch_name [get_full_name $launch]
      set capture_name [get_full_name $capture]
      set launch_latency [require_latency $from $launch]
      set capture_latency [require_latency $to $capture]
      dict set pairs [list $launch_name $capture_name] [expr {$capture_latency - $launch_latency}]
      if {$from eq "clk_core"} {
        dict set core_side $launch_name $launch_latency
        dict set divided_side $capture_name $capture_latency
      } else {
        dict set divided_side $launch_name $launch_latency
        dict set core_side $capture_name $capture_latency
      }
    }
  }
  if {$skipped} {
    fail "$skipped paths between clk_core and $clock start at a port or end at no clock pin"
  }
  if {[dict size $pairs] == 0} {
    judge crossing_$clock "" $skew_limit "no paths between clk_core and $clock"
    continue
  }

  # The crossing is placed by the flops of the divided clock's side.
  set place band
  foreach channel $channels {
    if {[llength [dict keys $divided_side $channel/*]] == [dict size $divided_side]} {
      set place $channel
    }
  }
  set ratio [expr {[string match clk_link* $clock] ? "2:1" : "4:1"}]
  group_row crossing_lines "$place $ratio, clk_core side" clk_core $core_side
  group_row crossing_lines "$place $ratio, $clock side" $clock $divided_side

  set worst ""
  dict for {pair skew} $pairs {
    if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew {*}$pair]
    }
  }
  lassign $worst skew launch capture
  lassign [spread $core_side] - - core_mean
  lassign [spread $divided_side] - - divided_mean
  lappend crossing_lines [format "%-34s %-10s %6d %8s %8.1f %8s %8.1f" "$place $ratio, pairs" $clock \
                            [dict size $pairs] "" [expr {$divided_mean - $core_mean}] "" [expr {abs($skew)}]]
  judge crossing_$clock [expr {abs($skew)}] $skew_limit \
    "[dict size $pairs] pairs at $place, worst [format %+.1f $skew] ps from $launch to $capture"
}

# SEGMENTS OF EACH PARTITION
# Budgets of the clock plan, reported for reference and not judged: the
# top trunk to the partition's clock pin, the partition's core tree, the
# divider chain from the divider's clock pin to the root of the link tree,
# and the link tree.
set segments {}
foreach channel $channels {
  regexp {(\d+)$} $channel -> number
  set entry [get_pins -quiet -of_objects [get_nets $channel/clk_core] -filter "direction == input && is_hierarchical == 0"]
  set divider [get_cells -quiet -filter "ref_name =~ SDF*" $channel/*u_link_clock.divider*]
  set link_mux [get_cells -quiet -filter "ref_name =~ AO22x*" $channel/*u_link_clock.u_shift_mux*]
  if {[llength $entry] == 0 || [llength $divider] != 1 || [llength $link_mux] != 1} {
    fail "the clock entry, divider or link mux of $channel was not found"
  }
  set trunk [tcl::mathfunc::min {*}[lmap pin $entry {require_latency clk_core $pin}]]
  set core_latest [lindex [spread [select $core $channel/*]] 3]
  set divider_clock [require_latency clk_core [clock_pin_of $divider]]
  set root [require_latency clk_link$number [get_pins [get_full_name $link_mux]/Y]]
  set link_latest [lindex [spread [dict get $sinks_of clk_link$number]] 3]
  lappend segments [format "%-12s %8.1f %10.1f %10.1f %10.1f %10.1f" $channel $trunk \
                      [expr {$core_latest - $trunk}] [expr {$divider_clock - $trunk}] \
                      [expr {$root - $divider_clock}] [expr {$link_latest - $root}]]
}

# The band's /4 divider, from the register behind the configuration clock
# root.
set cfg_root [get_property [get_clocks clk_cfg] sources]
set cfg_divider [dict keys [dict filter $clock_makers script {cell made} {expr {"clk_cfg" in $made}}]]
if {[llength $cfg_divider] != 1} {
  fail "expected one divider register behind the clk_cfg root, found [llength $cfg_divider]"
}
set divider_clock [require_latency clk_core [clock_pin_of [get_cells $cfg_divider]]]
set root [require_latency clk_cfg $cfg_root]
set cfg_latest [lindex [spread [dict get $sinks_of clk_cfg]] 3]
lappend segments [format "%-12s %8s %10s %10.1f %10.1f %10.1f" band - - $divider_clock \
                    [expr {$root - $divider_clock}] [expr {$cfg_latest - $root}]]

# REPORT
set pending [read_pending $pending_file]
set lines {}
lappend lines "Clock skew and insertion of menkalinan_pf, flat, functional mode, corner $corner"
lappend lines "Latencies from the clk_core pin without derates, late arrival, in ps."
lappend lines "Drivers without parasitics: $unannotated"
lappend lines ""
set head [format "%-34s %-10s %6s %8s %8s %8s %8s" Row Clock Flops Min Mean Max Skew]
lappend lines "Flop groups. Every group leaves out SRAM clock pins. Rows reported only are not"
lappend lines "judged: the divider registers are clocked ahead of their clock's tree on purpose."
lappend lines "- band: clk_core flops of the top outside the partitions and outside the /4 divider"
lappend lines "- all outside the dividers: every clk_core flop of the band and the partitions' core rows"
lappend lines "- all, as in earlier reports: the same with the divider registers that make no clock"
lappend lines "- /4 divider: every clk_core register of the divider module, the clk_cfg output register included"
lappend lines "- u_channel<n> core: clk_core flops of the partition outside its /2 divider module"
lappend lines "- u_channel<n> core, gated: those of them behind a register-array clock gate; free-running: the rest"
lappend lines "- u_channel<n> /2 divider: clk_core registers of the partition's divider module, its output register included"
lappend lines "- u_channel<n> link: every clk_link<n> flop of the partition"
lappend lines "- band clk_cfg: every clk_cfg flop"
lappend lines {*}$divider_notes
lappend lines $head
lappend lines {*}$group_lines
lappend lines ""
lappend lines "Crossings. A side counts the flops of that clock that launch or capture a path of the"
lappend lines "crossing. The pairs row gives the mean of the divided side less that of the clk_core side,"
lappend lines "and the largest arrival difference of one launch and capture pair (Skew)."
lappend lines $head
lappend lines {*}$crossing_lines
lappend lines ""

set misses 0
set explained [dict create]
foreach result $results {
  lassign $result figure value limit detail
  set key own_skew_${figure}_$corner
  if {$value eq ""} {
    lappend lines [format "FAIL  %-34s %s" $key $detail]
    incr misses
    continue
  }
  set figures [format "%7.1f (limit %d)" $value $limit]
  if {$value <= $limit} {
    lappend lines [format "PASS  %-34s %s  %s" $key $figures $detail]
  } elseif {[dict exists $explained $key]} {
    lappend lines [format "OPEN  %-34s %s  %s (pending, as above)" $key $figures $detail]
  } elseif {[dict exists $pending $key]} {
    lappend lines [format "OPEN  %-34s %s  %s (pending: %s)" $key $figures $detail [dict get $pending $key]]
    dict set explained $key 1
  } else {
    lappend lines [format "FAIL  %-34s %s  %s, and no pending row lists it" $key $figures $detail]
    incr misses
  }
}
if {$unannotated > 0} {
  lappend lines "FAIL  own_skew_parasitics_$corner: $unannotated drivers have no parasitics"
  incr misses
}
lappend lines ""
lappend lines "Worst rising slew at a flop clock pin, ps (judged against $clock_slew_limit ps at the typical corner only):"
lappend lines {*}$slew_lines
lappend lines ""
lappend lines "Clock plan segments in ps, not judged (budgets at SS: trunk 250, core tree 350,"
lappend lines "divider chain 150, link tree 100). The band's row gives the /4 divider's clock pin"
lappend lines "from the clk_core pin, its chain to the clk_cfg root, and the clk_cfg tree:"
lappend lines [format "%-12s %8s %10s %10s %10s %10s" Partition Trunk "Core tree" "To divider" "Div. chain" "Link tree"]
lappend lines {*}$segments

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$misses > 0} {
  puts "SKEW FAIL $corner"
  exit 1
}
puts "SKEW PASS $corner"
