source [file dirname [info script]]/setup.tcl

read_db $build_dir/place.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]

# DIVIDER AT THE CLOCK ENTRY
# The /2 divider is taken off the core tree before the tree is built and
# joined to the clock pin's own net afterwards, so that the link clock
# starts at the clock entry and not behind a core leaf.
set divider [$block findInst {u_link_clock.divider_q$_DFF_P_}]
if {$divider eq "NULL"} {
  error "clock: no divider flop u_link_clock.divider_q"
}
set divider_clock [$divider findITerm CLK]
set entry_net [[$block findBTerm clk_core] getNet]
if {[$divider_clock getNet] ne $entry_net} {
  error "clock: the divider is not on the clock pin's net before the tree"
}
$divider_clock disconnect

# CLOCK TREE
# Skew is held to half the specification's 120 ps, so that the tree
# builder does not spend the rest on data paths.
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} {*}[clock_tree_skew_bound 60]
$divider_clock connect $entry_net

# The constraints move the link clock's root to the gate's input once the
# tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CORE TREE DELAY
# The link flops sit behind the divider, gate, shift mux and their own
# tree. Buffers ahead of the core tree's root bring the core flops to the
# same mean arrival, so that the gearbox's crossing keeps within the
# specification's 120 ps of skew.
source $flow_dir/lib/clock_balance.tcl
set root_buffer [$block findInst clkbuf_0_clk_core]
if {$root_buffer eq "NULL"} {
  error "clock: no root buffer clkbuf_0_clk_core"
}
delay_core_root $root_buffer clk_core clk_link BUFx4_ASAP7_75t_R 12

# REPAIR
# Hold keeps 6 ps in hand for the copies' timing across the hierarchy,
# which read a few ps worse than the block alone.
estimate_parasitics -placement
repair_timing -setup
repair_hold_both_modes 6
detailed_placement
check_placement

save_stage clock
