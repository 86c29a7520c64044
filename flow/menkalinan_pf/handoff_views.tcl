set design    menkalinan_pf
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set view      $::env(VIEW)
set out_dir   $::env(HANDOFF_DIR)
file mkdir $out_dir

# ABSTRACT
# The abstract needs no timing, so it takes the flow's own setup.
if {$view eq "lef"} {
  source [file dirname [info script]]/setup.tcl
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# BOTH LEVELS FLAT
# The view is timed as the hand-off timing check times the layout: the
# top's netlist with the partition's netlist and parasitics under each copy,
# one corner to a session. Timed over the partition's own view instead, the
# arcs through a partition missed the layout by more than the check allows,
# because that view's tables were read at the top's slews and loads.
set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

# The hand-off procedures are read second, because their library reader
# also takes the typical corner.
set scripts_dir [file dirname [info script]]/../../scripts
source $scripts_dir/flat_common.tcl
source $scripts_dir/handoff_common.tcl
read_corner_libraries $platform $view
set channels [read_flat_top $build_dir $::env(CHANNEL_DIR) $view]

# The port budgets count from the top's own registers, as in the top's
# sign-off, so the partitions' inputs are held while the constraints are read.
set ::clock_tree_built 1
read_top_constraints $sdc_file $channels
flat_partition_timing $channels
set_propagated_clock [all_clocks]
set unannotated [unannotated_drivers]
if {$unannotated > 0} {
  fail "handoff: $unannotated drivers of the flat design have no parasitics"
}

# PORT MODEL
set port_model $out_dir/${design}_${view}_ports.lib
write_timing_model -library_name ${design}_${view} $port_model

# FORWARDED CLOCK MODEL
# As in the partition's view, the model makes clock-to-output arcs only from
# clocks defined on input ports. With the divided and forwarded clocks
# deleted, ahb_clk and each cxl<n>_clk become data launched by clk_core
# through the /4 divider or the partition's /2 divider and link-down gate,
# and get an arc of their own. The clk_cfg and link flops are then
# unclocked, so this model's clock tree path holds the clk_core registers
# alone.
set forwarded_pins {ahb_clk cxl0_clk cxl1_clk cxl2_clk cxl3_clk}
delete_generated_clock [get_clocks {clk_cfg_fwd clk_link?_fwd}]
delete_generated_clock [get_clocks {clk_cfg clk_link?}]
set_output_delay 0 -clock clk_core [get_ports $forwarded_pins]
set clock_model $out_dir/${design}_${view}_clocks.lib
write_timing_model -library_name ${design}_${view}_clocks $clock_model

# MERGED VIEW
# Text of the group that opens at the first brace after index start, and the
# index of its closing brace.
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
  error "handoff: unbalanced group at $start"
}

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "handoff: no pin $pin in the model"
  }
  return [list $start [group_end $text $start]]
}

# The timing groups of one pin, each with its start, end and text.
proc timing_groups {text pin} {
  lassign [pin_group $text $pin] pin_start pin_end
  set groups {}
  set index $pin_start
  while {[set index [string first "timing()" $text $index]] >= 0 && $index < $pin_end} {
    set end [group_end $text $index]
    lappend groups [list $index $end [string range $text $index $end]]
    set index $end
  }
  return $groups
}

proc tree_groups {text} {
  set groups {}
  foreach group [timing_groups $text clk_core] {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} [lindex $group 2]]} {
      lappend groups $group
    }
  }
  if {[llength $groups] != 2} {
    error "handoff: [llength $groups] clock tree path arcs on clk_core, expected 2"
  }
  return $groups
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# The clock model's templates get a prefix of their own, so that they
# cannot meet the port model's.
proc renamed {text} {
  return [regsub -all {template_(\d+)} $text {clocks_template_\1}]
}

set ports [read_text $port_model]
set clocks [read_text $clock_model]

set moved_text {}
foreach pin $forwarded_pins {
  set arcs [lmap group [timing_groups $clocks $pin] {lindex $group 2}]
  if {[llength $arcs] == 0} {
    error "handoff: the clock model has no arc to $pin"
  }
  if {[llength [timing_groups $ports $pin]] != 0} {
    error "handoff: the port model already has an arc to $pin"
  }
  dict set moved_text $pin [renamed [join $arcs "\n      "]]
}
set tree_text [renamed [join [lmap group [tree_groups $clocks] {lindex $group 2}] "\n      "]]

set templates {}
set all_moved [join [concat [dict values $moved_text] [list $tree_text]] \n]
foreach name [lsort -unique [regexp -all -inline {clocks_template_\d+} $all_moved]] {
  set original [string range $name 7 end]
  set start [string first "lu_table_template($original)" $clocks]
  if {$start < 0} {
    error "handoff: template $original missing from the clock model"
  }
  lappend templates "  [renamed [string range $clocks $start [group_end $clocks $start]]]"
}

# Edits go from the end of the text backwards, so that earlier indices hold.
set edits {}
foreach pin $forwarded_pins {
  lassign [pin_group $ports $pin] start end
  lappend edits [list $end $end "  [dict get $moved_text $pin]\n    \}"]
}
lassign [tree_groups $ports] first_tree second_tree
lappend edits [list [lindex $second_tree 0] [lindex $second_tree 1] ""]
lappend edits [list [lindex $first_tree 0] [lindex $first_tree 1] $tree_text]
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start end replacement
  set ports [string replace $ports $start $end $replacement]
}

set first_template [string first "lu_table_template(" $ports]
set ports "[string range $ports 0 [expr {$first_template - 3}]][join $templates \n]\n[string range $ports [expr {$first_template - 2}] end]"

set out [open $out_dir/${design}_${view}.lib w]
puts -nonewline $out $ports
close $out
file delete $port_model $clock_model
puts "handoff: $design $view written, arcs to [join $forwarded_pins {, }]"
