source [file dirname [info script]]/setup.tcl

read_db $build_dir/place.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set db [ord::get_db]

# DIVIDER AND SHIFT MUX AT THE CLOCK ENTRY
# The /2 divider is taken off the core tree before the tree is built and
# joined to the clock pin's own net afterwards, so that the link clock
# starts at the clock entry and not behind a core leaf. The shift mux's
# core-clock input is taken off as well. Through it the tree builder made
# the link flops sinks of the core tree and held them to the core flops'
# latency (244 ps below the mux at SS), so the link clock now gets a tree
# of its own from the mux output.
set divider [$block findInst {u_link_clock.divider_q$_DFF_P_}]
set shift_mux [$block findInst {u_link_clock.u_shift_mux.u_mux}]
if {$divider eq "NULL" || $shift_mux eq "NULL"} {
  error "clock: no divider flop or shift mux under u_link_clock"
}
set entry_net [[$block findBTerm clk_core] getNet]
set entry_pins [list [$divider findITerm CLK] [$shift_mux findITerm B1]]
foreach iterm $entry_pins {
  if {[$iterm getNet] ne $entry_net} {
    error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clock pin's net before the tree"
  }
  $iterm disconnect
}
set link_net [[$shift_mux findITerm Y] getNet]

# DIVIDER CHAIN SIZES
# The link flops come after the divider's clock-to-output, the inverter
# from its QN, the gate and the mux, which synthesis left at their smallest
# sizes (110 ps for the flop alone at SS). Larger fast cells shorten the
# chain, so that the link flops need no more of the crossing's skew than
# the clock plan gives them.
set gate [$block findInst {u_link_clock.u_link_gate.g_cell.u_icg}]
set gate_driver [[[$gate findITerm CLK] getNet] getFirstOutput]
if {$gate eq "NULL" || $gate_driver eq "NULL" || ![string match INV* [[[$gate_driver getInst] getMaster] getName]]} {
  error "clock: no inverter between the divider and the link-down gate"
}
foreach {inst master} [list $divider SDFHx4_ASAP7_75t_SL [$gate_driver getInst] INVx4_ASAP7_75t_SL \
                           $gate ICGx4_ASAP7_75t_SL $shift_mux AO22x2_ASAP7_75t_SL] {
  $inst swapMaster [$db findMaster $master]
}

# CLOCK TREES
# Skew is held to half the specification's 120 ps, so that the tree
# builder does not spend the rest on data paths. The trees are built of
# low-threshold buffers: with the regular ones the core tree took 355 to
# 364 ps against its 350 ps budget, and the core flops passed 650 ps.
# The nets behind the array gates are not listed, so each gate stays the
# last stage above its own flops and gets no tree below it. The builder
# sizes the gate, counts the gate and its net as the insertion delay of
# the gate's clock pin, and hangs the gate that much earlier than the
# ungated flops. That balances the two only where placement keeps each
# group around its gate.
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -clk_nets [list [$entry_net getName] [$link_net getName]] {*}[clock_tree_skew_bound 60]
foreach iterm $entry_pins {
  $iterm connect $entry_net
}

# CLOCK ENTRY BUFFER
# The clock pin's net carries the core tree's root buffer, the divider and
# the shift mux, 40 to 70 um from the pin where the tree builder and the
# placer leave them. Driven by the BUFx4 that the constraints assume at
# clk_core, that net's 23 fF gave the divider's clock pin 68.5 ps at TT,
# against the 60 ps limit. A BUFx12 next to the pin now drives all three, so
# both trees keep their roots and the crossing keeps its balance. Moving the
# three cells to the pin instead gave the core root's branches wires of
# unequal length (the core flops split into two groups 40 ps apart), or left
# the mux driving the link tree's wire (the link flops 55 ps later). With
# the link tree's root moved as well, the routed layout took 6,468 hold
# buffers against 3,867, most of the increase at the S2M crossing.
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk_core] getBBox]
set entry_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set entry_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
set entry_loads [lmap iterm [$entry_net getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
if {[llength $entry_loads] != 3} {
  error "clock: expected the core root, the divider and the shift mux on the clock pin's net, found $entry_loads"
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $entry_loads] \
  -location [list [expr {$entry_x / 1000.0}] [expr {$entry_y / 1000.0}]] \
  -buffer_name clock_entry -net_name clock_entry
detailed_placement
set entry_buffer [[[$divider findITerm CLK] getNet] getFirstOutput]
if {$entry_buffer eq "NULL" || [[$entry_buffer getInst] getName] eq [$divider getName]} {
  error "clock: no entry buffer ahead of the divider"
}
lassign [[$entry_buffer getInst] getLocation] x y
puts [format "clock: %s at %.2f %.2f um" [[$entry_buffer getInst] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

# The constraints move the link clock's root to the gate's input once the
# tree exists, so they are read again, with the shift mode beside them.
set ::clock_tree_built 1
read_modes $sdc_file
estimate_parasitics -placement

# CORE TREE DELAY
# With the arrays behind their gates the core tree needs half as many leaf
# buffers, and the core flops came out 75 ps ahead of the link flops at
# SS. Buffers ahead of the core tree's root bring the core-side gearbox
# flops back to within 50 ps of the link flops, as the clock plan has them,
# with the core tree still inside its 350 ps.
source $flow_dir/lib/clock_balance.tcl
set delay_cells {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set core_root [lmap iterm [[[$divider findITerm CLK] getNet] getITerms] {
  expr {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $core_root] != 1} {
  error "clock: expected one root buffer beside the divider, found [llength $core_root]"
}
delay_tree_root $core_root {clk_core u_gearbox.*} {clk_link *} -40.0 $delay_cells 4

# LINK TREE DELAY
# The link flops sit behind the divider, gate and shift mux and their own
# tree. Buffers ahead of the link tree's root bring their mean to 30 to 50
# ps after that of the core-side gearbox flops at SS, so that the worst
# pair of the crossing, about 10 ps beyond the means, lands within the
# clock plan's 40 to 60 ps and inside the specification's 120 ps. Release
# 1.2 took one regular-threshold buffer of 37 ps there and came out at 79
# ps; the balance step now tries the faster cells as well. The wide
# direction of the crossing (S2M data, link to core) then meets hold by
# construction, and the narrow M2S direction takes the hold buffers. Both delays take the gearbox flops as the core side,
# which are never gated, and not the mean of all core flops, which gated
# arrays can move.
set link_tree_root [lmap iterm [$link_net getITerms] {
  expr {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $link_tree_root] != 1} {
  error "clock: expected one root buffer after the shift mux, found [llength $link_tree_root]"
}
delay_tree_root $link_tree_root {clk_link *} {clk_core u_gearbox.*} 40.0 $delay_cells 12

# FORWARDED CLOCK PIN
# The tree builder took the cxl_clk pin as one more leaf of the link tree,
# so the port controller's clock left with the link flops' latency, and on
# global routes every CXL input fell a few ps short of hold against it (two
# hold buffers each on about 1,100 inputs). The pin gets two buffers of its
# own after its leaf instead, which puts it about 35 ps at FF behind the
# link flops. The CXL outputs pay that from their setup slack, which is
# over 600 ps.
# The pin's old net keeps the pin's name unless renamed, and the netlist
# would then join the pin to its new net by an assign.
set port_term [$block findBTerm cxl_clk]
set from_net [$port_term getNet]
set port_x [[$port_term getBBox] xMin]
set port_y [expr {([[$port_term getBBox] yMin] + [[$port_term getBBox] yMax]) / 2}]
$port_term disconnect
$from_net rename clock_forward_leaf
foreach {name master net_name} [list clock_forward_delay BUFx4_ASAP7_75t_R clock_forward_delay_net \
                                     clock_forward_cxl BUFx12_ASAP7_75t_R [$port_term getName]] {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {$port_x - 8000}] $port_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  set from_net $net
}
$port_term connect $from_net
estimate_parasitics -placement

# REPAIR
# Hold keeps 6 ps in hand for the copies' timing across the hierarchy,
# which read a few ps worse than the block alone.
estimate_parasitics -placement
repair_timing -setup
repair_hold_both_modes 6
detailed_placement
check_placement

save_stage clock
