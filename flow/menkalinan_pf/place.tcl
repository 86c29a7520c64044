source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_db $build_dir/floorplan.odb
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
# One buffer per port, placed in the strip beside its partition. Setup
# repair removed three of the band's (ahb_haddr), which left those ports on
# logic, so the buffers of ports that the band's logic uses are kept from
# repair. Those between a port and a partition pin stay free to be resized.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(input|output)[0-9]+$} [get_full_name $cell]]} continue
    set partition_side 0
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell]]] {
      if {[string match u_channel* [get_full_name $other]]} {
        set partition_side 1
      }
    }
    if {!$partition_side} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers of the band held"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
scan_stitch 2 1 20 clk_core clk_cfg

# The port buffers came before the chains, so the scan outputs get theirs
# now, between the last flop and the pin.
foreach port [get_ports {scan_out[*]}] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name scan_out_buffer -net_name scan_out_net
}

# PARTITION OUTPUT PINS
# Some partition outputs cross a data SRAM inside the partition and reach
# their pin with a slow edge before any wire outside is added. The view
# gives that edge as the transition at the first load of its table, which
# is the partition's own net. With wire outside, the timer reads the slew of
# the driver's waveform, 12 to 17% above the table's, so 320 ps at the pin
# is about 275 ps in the table. Each output whose table transition passes
# 260 ps with 3 fF outside (a buffer some 8 um away) gets a small buffer
# against its pin. The repairs may neither resize nor move that buffer, nor
# buffer the short net between.
set outside_load 3.0
set slew_ceiling 260.0
set in [open [lindex $::env(BLOCK_LIBS) 0]]
set view [read $in]
close $in
set load_indexes [dict create]
foreach {match template index} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*?index_1\("([^"]*)"} $view] {
  dict set load_indexes $template [split $index ,]
}
set slow_outputs {}
set start 0
while {[regexp -start $start -indices {pin\("([^"]+)"\) \{\s*direction : output;} $view match name_range]} {
  set name [string range $view {*}$name_range]
  set start [lindex $match 1]
  set end [string first {pin("} $view $start]
  if {$end < 0} {
    set end [string length $view]
  }
  set body [string range $view $start $end]
  foreach {match template values} [regexp -all -inline {_transition\((\w+)\) \{\s*values\("([^"]*)"} $body] {
    set loads [dict get $load_indexes $template]
    set slews [split $values ,]
    if {[llength $loads] < 2} continue
    set slope [expr {([lindex $slews 1] - [lindex $slews 0]) / ([lindex $loads 1] - [lindex $loads 0])}]
    if {[lindex $slews 0] + $slope * $outside_load > $slew_ceiling} {
      lappend slow_outputs $name
      break
    }
  }
}
unset view

set block [ord::get_db_block]
set pin_buffers {}
set connected 0
foreach index {0 1 2 3} {
  set partition [$block findInst u_channel$index]
  set outline [$partition getBBox]
  foreach name $slow_outputs {
    set iterm [$partition findITerm $name]
    if {[$iterm getNet] eq "NULL"} continue
    incr connected
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set gaps [list [expr {$x - [$outline xMin] / 1000.0}] [expr {[$outline xMax] / 1000.0 - $x}] \
                   [expr {$y - [$outline yMin] / 1000.0}] [expr {[$outline yMax] / 1000.0 - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {$x - 0.6}] }
      1 { set x [expr {$x + 0.2}] }
      2 { set y [expr {$y - 0.4}] }
      3 { set y [expr {$y + 0.2}] }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [sta::find_pin u_channel$index/$name]] \
      -location [list $x $y] -buffer_name partition_output_buffer -net_name partition_output_net
    set pin_net [$iterm getNet]
    $pin_net setDoNotTouch 1
    foreach load [$pin_net getITerms] {
      if {[$load getInst] ne $partition} {
        [$load getInst] setDoNotTouch 1
        lappend pin_buffers [$load getInst]
      }
    }
  }
}
if {[llength $pin_buffers] != $connected} {
  error "place: [llength $pin_buffers] buffers on $connected connected slow outputs"
}
puts "place: [llength $slow_outputs] slow outputs per partition, [llength $pin_buffers] buffers at their pins"

# The buffers are legalized with everything else and then held.
detailed_placement
foreach inst $pin_buffers {
  $inst setPlacementStatus FIRM
}

# REPAIR
# scan_en is held at 0 here, and the flow's repair and reports leave a net
# at a constant alone, so its fanout to the band's scan flops went
# unrepaired while sign-off read up to 345 ps on it. It is freed for the
# slew and load repair.
estimate_parasitics -placement
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# GLOBAL ROUTE ESTIMATE
# The partitions' scan chains run up to 430 um from the north pins. Their
# repeated wires lie on M6 and M7, and the average wire of the placement
# estimate makes them about 130 ps too slow, so the top is repaired again
# on the global routes, which take seconds here.
global_route
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

save_stage place
