set design    pf_channel
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set view      $::env(VIEW)
set stage     $::env(VIEW_STAGE)
set views_dir $build_dir/views
file mkdir $views_dir

# ABSTRACT
# The abstract needs no timing, so it takes the flow's own setup.
if {$view eq "lef"} {
  source [file dirname [info script]]/setup.tcl
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# ONE CORNER
# Only the view's own corner is loaded. With several corners in one
# session the model takes the slow clock-to-output at every corner.
set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $view]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]]
    read_liberty [lindex $libs 0]
  }
}

# The SRAMs have a typical view only, which serves every corner.
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$stage eq "final"} {
  read_spef $build_dir/final_$view.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# PORT MODEL
set port_model $views_dir/${design}_${view}_ports.lib
write_timing_model -library_name ${design}_${view} $port_model

# LINK CLOCK MODEL
# The model makes clock-to-output arcs only from clocks defined on input
# ports, so with the link clocks in place cxl_clk gets no arc at all. Without
# them, the divider output is data launched by clk_core, and cxl_clk gets an
# arc through the divider, gate, shift mux and link trunk. The link flops are
# then unclocked, so this model's clock tree path holds the core tree alone.
delete_generated_clock [get_clocks {clk_link_fwd clk_link}]
set_output_delay 0 -clock clk_core [get_ports cxl_clk]
set link_model $views_dir/${design}_${view}_link.lib
write_timing_model -library_name ${design}_${view}_link $link_model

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
  error "views: unbalanced group at $start"
}

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "views: no pin $pin in the model"
  }
  return [list $start [group_end $text $start]]
}

# The timing groups of one pin, each with its start and end in the text.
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

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

set ports [read_text $port_model]
set link [read_text $link_model]

# Arcs taken from the link model: cxl_clk against clk_core, and the core
# tree alone as the clk_core pin's insertion for the top's tree.
set link_clock_arcs {}
foreach group [timing_groups $link cxl_clk] {
  lappend link_clock_arcs [lindex $group 2]
}
set tree_arcs {}
foreach group [timing_groups $link clk_core] {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} [lindex $group 2]]} {
    lappend tree_arcs [lindex $group 2]
  }
}
if {[llength $link_clock_arcs] == 0} {
  error "views: the link model has no arc to cxl_clk"
}
if {[llength $tree_arcs] != 2} {
  error "views: the link model has [llength $tree_arcs] clock tree path arcs on clk_core, expected 2"
}
foreach group [timing_groups $ports cxl_clk] {
  error "views: the port model already has an arc to cxl_clk"
}

# Their table templates are renamed so that they cannot meet the port
# model's own.
set moved_arcs [join [concat $link_clock_arcs $tree_arcs] "\n      "]
set templates {}
foreach name [lsort -unique [regexp -all -inline {template_\d+} $moved_arcs]] {
  set start [string first "lu_table_template($name)" $link]
  if {$start < 0} {
    error "views: template $name missing from the link model"
  }
  lappend templates "  [string map [list $name link_$name] [string range $link $start [group_end $link $start]]]"
}
set link_clock_text [regsub -all {template_(\d+)} [join $link_clock_arcs "\n      "] {link_template_\1}]
set tree_text [regsub -all {template_(\d+)} [join $tree_arcs "\n      "] {link_template_\1}]

# Edits from the end of the text backwards, so that earlier indices hold.
lassign [pin_group $ports cxl_clk] clock_start clock_end
set ports [string replace $ports $clock_end $clock_end "  $link_clock_text\n    \}"]

set old_tree {}
foreach group [timing_groups $ports clk_core] {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} [lindex $group 2]]} {
    lappend old_tree $group
  }
}
if {[llength $old_tree] != 2} {
  error "views: the port model has [llength $old_tree] clock tree path arcs on clk_core, expected 2"
}
lassign [lindex $old_tree 1] second_start second_end
set ports [string replace $ports $second_start $second_end ""]
lassign [lindex $old_tree 0] first_start first_end
set ports [string replace $ports $first_start $first_end $tree_text]

set first_template [string first "lu_table_template(" $ports]
set ports "[string range $ports 0 [expr {$first_template - 3}]][join $templates \n]\n[string range $ports [expr {$first_template - 2}] end]"

set out [open $views_dir/${design}_${view}.lib w]
puts -nonewline $out $ports
close $out
file delete $port_model $link_model
puts "views: $design $view written from the $stage stage, [llength $link_clock_arcs] arcs to cxl_clk"
