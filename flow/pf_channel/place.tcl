source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_db $build_dir/floorplan.odb
read_sdc $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
# The input ports' buffers are held from repair, as the top holds its own:
# at the 64% outline the clock stage's setup repair removed the buffer of
# cxl_snp_addr[11] together with a repair buffer in front of it, and left
# the port on a flop's D pin. The output ports' buffers stay free, since
# the repair after routing sizes them for the host outputs' tightened
# budget: held at BUFx4, one drove its 50 fF at the top with a 408 ps
# slew and the top missed setup by 24 ps.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
set port_buffers [lmap cell [get_cells -quiet -filter "ref_name == BUFx4_ASAP7_75t_R" input*] {
  expr {[regexp {^input[0-9]+$} [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
}]
if {[llength $port_buffers] == 0} {
  error "place: buffer_ports made no input port buffer"
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] input port buffers held"

# GATED GROUPS
# An array gate drives its 23 to 32 flops with no tree below it, so each
# group must sit around its gate. Unweighted, the flops followed their bit
# slices and one gate's group spread over up to 120 um. At a weight of 25
# on 64-flop groups the groups closed up but the data column overflowed in
# global routing (2,809 gcells). The smaller groups at a weight of 10 keep
# the clock-pin slew at SS near 42 ps and route as release 1.1 did.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_link_clock.* [$inst getName]]} {
    [[$inst findITerm GCLK] getNet] setWeight 10
  }
}

# GLOBAL PLACEMENT
# The cells fill about 54% of the free rows at this stage. At a target
# density of 0.72 the placer packed the host side and the data SRAMs' pin
# edges, and the route stage's global route left 125 gcells over their
# capacity; 0.66 left 72 and 0.60 left 14, with setup after routing no
# worse (+9.6, +13.5 and +13.2 ps) and fewer cells. Below 0.60 the count
# stayed (13 at 0.56), at the corners of the low data SRAM's pin edge.
global_placement -timing_driven -density 0.60

# SCAN CHAINS
# Columns of 10 um keep each chain to a strip of the partition and the
# shift wires short.
set scan_keep_out {u_link_clock.divider_q*}
scan_stitch 8 1 10 clk_core clk_link

# The port buffers came before the chains, so the scan outputs get theirs
# now, between the last flop and the pin.
foreach port [get_ports scan_out*] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name scan_out_buffer -net_name scan_out_net
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage place
