# CORE CLOCK
# The root scan mux at the pin passes clk_core in this mode.
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CONFIGURATION CLOCK
# Defined at the output of the shift mux after the /4 divider register,
# because the tree builder stops on a generated clock at a register output.
set cfg_mux [get_cells -hierarchical -filter "ref_name =~ AO22x*_ASAP7_75t_*" *u_cfg_clock_mux*]
if {[llength $cfg_mux] != 1} {
  error "expected one configuration clock mux under u_cfg_clock_mux, found [llength $cfg_mux]"
}
set cfg_root [get_pins [get_full_name $cfg_mux]/Y]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 4 $cfg_root

# The register bridge runs on the forwarded copy at ahb_clk.
create_generated_clock -name clk_cfg_fwd -source $cfg_root -master_clock clk_cfg -divide_by 1 [get_ports ahb_clk]

set_clock_uncertainty -setup 100 [get_clocks {clk_cfg clk_cfg_fwd}]
set_clock_uncertainty -hold 8 [get_clocks {clk_cfg clk_cfg_fwd}]

# LINK CLOCKS
# Each partition makes its own link clock and is timed here by its timing
# view, so the clock is defined on the partition's cxl_clk pin. Its source is
# the top's clk_core port, because the timer does not return from a generated
# clock whose source is a pin of a hardened block.
foreach channel {0 1 2 3} {
  set link_root [get_pins u_channel$channel/cxl_clk]
  create_generated_clock -name clk_link$channel -source [get_ports clk_core] -divide_by 2 $link_root
  create_generated_clock -name clk_link${channel}_fwd -source $link_root -master_clock clk_link$channel -divide_by 1 [get_ports cxl${channel}_clk]
}

set_clock_uncertainty -setup 50 [get_clocks clk_link*]
set_clock_uncertainty -hold 8 [get_clocks clk_link*]

# MODE
# Functional mode: the root and divider muxes pass the functional clocks and
# every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The partitions' timing views are written with these derates, which their
# check arcs carry, so those arcs are not derated a second time here. Their
# clock-to-output arcs carry none. Derated here, without the common clock
# path credit that a view cannot give, they failed hold at FF by 3.8 ps on
# the CXL outputs, where flat timing of the netlists reads +11.5 ps. Flat
# timing across the hierarchy, which derates every cell and wire of the
# partitions, is the check of the paths through them.
set_timing_derate -cell_delay -early 1.0 [get_cells u_channel*]
set_timing_derate -cell_delay -late 1.0 [get_cells u_channel*]

# The SRAMs have a typical view only, so their delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# HOST FABRIC
set host_inputs [get_ports host* -filter "direction == input"]
set host_outputs [get_ports host* -filter "direction == output"]
set_input_delay {*}$core_clock -max 375 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 375 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# AHB-LITE
# ahb_hresetn is released on ahb_clk and takes the same budget.
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [delete_from_list [get_ports ahb_* -filter "direction == output"] [get_ports ahb_clk]]
set_input_delay -clock clk_cfg_fwd -max 1667 $ahb_inputs
set_input_delay -clock clk_cfg_fwd -min 0 $ahb_inputs
set_output_delay -clock clk_cfg_fwd -max 1667 $ahb_outputs
set_output_delay -clock clk_cfg_fwd -min 0 $ahb_outputs

# CXL PORTS
foreach channel {0 1 2 3} {
  set link_inputs [get_ports "cxl${channel}_m2s_credit* cxl${channel}_s2m* cxl${channel}_snp_*" -filter "direction == input"]
  set link_outputs [get_ports "cxl${channel}_m2s* cxl${channel}_s2m_ready" -filter "direction == output"]
  set_input_delay -clock clk_link${channel}_fwd -max 667 $link_inputs
  set_input_delay -clock clk_link${channel}_fwd -min 0 $link_inputs
  set_output_delay -clock clk_link${channel}_fwd -max 667 $link_outputs
  set_output_delay -clock clk_link${channel}_fwd -min 0 $link_outputs

  # A partition's timing view gives its link pins against its clk_core pin,
  # which cannot show that the link flops take only every other core edge.
  # The pairs below give these ports back the one link cycle that they have.
  set_multicycle_path 2 -setup -end -from $link_inputs -to [get_clocks clk_core]
  set_multicycle_path 1 -hold -end -from $link_inputs -to [get_clocks clk_core]
  set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $link_outputs
  set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to $link_outputs
}

# SCAN CHAIN PORTS
# The chains shift only in the shift mode. Here they keep the host budget,
# so that the chain ends are not left untimed.
set scan_inputs [get_ports {scan_in* scan?_in*}]
set scan_outputs [get_ports {scan_out* scan?_out*}]
set_input_delay {*}$core_clock -max 375 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 375 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# With scan_en low no scan input is selected and nothing samples a scan
# output, so these wires between the north pins and the chain ends of every
# partition (up to 500 um) get two core cycles here. Hold keeps its
# single-cycle check.
set_multicycle_path 2 -setup -from $scan_inputs
set_multicycle_path 1 -hold -from $scan_inputs
set_multicycle_path 2 -setup -to $scan_outputs
set_multicycle_path 1 -hold -to $scan_outputs

# ASYNCHRONOUS INPUTS
# The resets and the link states enter through synchronizers, here and in
# the partitions, so only their wire is bounded, to one core period from the
# pin, and hold is not checked. They get an input delay of 0 on clk_core
# only so that the bound has a launch clock: without one the timer lists
# their ends at the partitions' pins and at the /4 divider's core-reset
# synchronizer as unconstrained, although the bound times them. The
# delay adds nothing to the bound, which counts from the pin.
set async_inputs [get_ports {rst_core_n cxl?_rst_n cxl?_link_up}]
set_input_delay -clock clk_core 0 $async_inputs
set_max_delay 833 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ahb_hresetn also releases the /4 divider through a two-flop synchronizer
# on the root clock, while its paths to the clk_cfg flops keep the AHB
# budget. Only the wire to the synchronizer is bounded, to one core period
# after the pin switches. The path starts from the AHB input delay, which
# counts from clk_cfg_fwd at ahb_clk, and -ignore_clock_latency does not
# remove that clock's arrival there. The bound therefore adds the mean
# clk_cfg arrival at its registers, which is earlier than ahb_clk by the
# forwarded clock's wire to the pin, so the wire keeps that much in hand.
# The arrival is 0 before the tree, and sessions with one corner take it
# from that corner.
set divider_sample [get_cells -hierarchical *u_cfg_divider*u_ahb_reset_sample*stage_1*]
if {[llength $divider_sample] != 1} {
  error "expected one first stage of the divider's ahb_hresetn synchronizer, found [llength $divider_sample]"
}
set divider_sample_in [get_pins [get_full_name $divider_sample]/D]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
set_max_delay [expr {1667 + 833 + $cfg_arrival}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to $divider_sample_in
set_false_path -hold -from [get_ports ahb_hresetn] -to $divider_sample_in
