# CORE CLOCK
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# LINK CLOCK
# The tree builder stops on a generated clock at the divider flop's own
# output, so the clock is defined on the link-down gate after it. Once the
# tree is built it starts at the gate's clock input instead, where it also
# times the gate's enable.
set link_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*" *u_link_clock*]
if {[llength $link_gate] != 1} {
  error "expected one link-down clock gate under u_link_clock, found [llength $link_gate]"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set link_root [get_pins [get_full_name $link_gate]/CLK]
} else {
  set link_root [get_pins [get_full_name $link_gate]/GCLK]
}
create_generated_clock -name clk_link -source [get_ports clk_core] -divide_by 2 $link_root

# The port controller samples and drives the cxl_ pins on the forwarded copy.
create_generated_clock -name clk_link_fwd -source $link_root -master_clock clk_link -divide_by 1 [get_ports cxl_clk]

set_clock_uncertainty -setup 50 [get_clocks {clk_link clk_link_fwd}]
set_clock_uncertainty -hold 8 [get_clocks {clk_link clk_link_fwd}]

# MODE
# Functional mode: the shift muxes pass the divided clock and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# HOST FABRIC
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 450 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 450 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# SHARED PORTS
set shared_inputs [get_ports {dct_* acc_* deg_* cfg_*} -filter "direction == input"]
set shared_outputs [get_ports {dct_* acc_* stat_*} -filter "direction == output"]
set_input_delay {*}$core_clock -max 550 $shared_inputs
set_input_delay {*}$core_clock -min 0 $shared_inputs
set_output_delay {*}$core_clock -max 550 $shared_outputs
set_output_delay {*}$core_clock -min 0 $shared_outputs

# CXL PORT
set link_inputs [get_ports {cxl_m2s_credit* cxl_s2m* cxl_snp_*} -filter "direction == input"]
set link_outputs [get_ports {cxl_m2s* cxl_s2m_ready} -filter "direction == output"]
set_input_delay -clock clk_link_fwd -max 742 $link_inputs
set_input_delay -clock clk_link_fwd -min 0 $link_inputs
set_output_delay -clock clk_link_fwd -max 742 $link_outputs
set_output_delay -clock clk_link_fwd -min 0 $link_outputs

# SCAN CHAIN PORTS
# The chains shift only in the shift mode. Here they keep the host budget,
# so that the chain ends are not left untimed.
set_input_delay {*}$core_clock -max 450 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# The resets and the link state enter through synchronizers, so only their
# wire is bounded, to one core period from the pin, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n cxl_rst_n cxl_link_up}]
# The layout flow keeps their hold checks, so that hold repair also pads
# the tester's reset edges of the shift mode.
if {![info exists ::flow_shift_hold] || !$::flow_shift_hold} {
  set_false_path -hold -from [get_ports {rst_core_n cxl_rst_n cxl_link_up}]
}
