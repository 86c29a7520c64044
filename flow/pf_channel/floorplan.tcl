source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/taps.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

# CORE SIZE
# The core is 395 rows high, the least that holds a data SRAM above a
# trainer stack with their gap, track offsets, halos and the 12 um free
# band between them; any change of aspect is taken in width. The width
# comes from the sizing rule of the floorplan note: 64% utilization over
# the synthesized cells grown by an allowance for the clock tree and
# timing repair, the scan swap and the port buffers, plus the SRAMs and
# the taps. The allowance is the growth that the gated netlist showed from
# synthesis to its final layout in release 1.2, counted as this script
# counts cells (10,581 um2 synthesized, 13,724 um2 final with 78 um2 of
# taps and 1,756 um2 of scan swap and port buffers: 12.4%), and the taps
# take the share of the core that they took there (0.25%). The width is
# rounded up to whole sites and never passes the die area goal.
set rows            395
set utilization     0.64
set tree_and_repair 0.124
set tap_share       0.0025
set die_area_goal   30000.0
set core_space      1.08
set halo            2.0
set band            12.0
set row_height      0.270
set site_width      0.054

set block [ord::get_db_block]
set db [ord::get_db]
set scan_growth [expr {[master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R]}]
set buffer_area [master_area BUFx2_ASAP7_75t_R]
set cell_area 0
set macro_area 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFF?QNx* [$master getName]]} {
      incr flops
    }
  }
}
set ports [llength [$block getBTerms]]
set needed [expr {$cell_area * (1 + $tree_and_repair) + $flops * $scan_growth + $ports * $buffer_area}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($needed + $macro_area) / ($utilization - $tap_share)}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set die_area [expr {($sites * $site_width + 2 * $core_space) * ($core_height + 2 * $core_space)}]
puts "floorplan: cells [format %.0f $cell_area] um2, $flops flops, $ports ports,\
      macros [format %.0f $macro_area] um2, needed [format %.0f [expr {$needed + $macro_area}]] um2,\
      core [format %.2f [expr {$sites * $site_width}]] x [format %.2f $core_height] um ($sites sites),\
      die [format %.0f $die_area] um2"
if {$die_area > $die_area_goal} {
  error "floorplan: the netlist needs a die of [format %.0f $die_area] um2, over the goal of [format %.0f $die_area_goal] um2"
}

set data_height  [expr {[[$db findMaster $data_sram] getHeight] / 1000.0}]
set data_width   [expr {[[$db findMaster $data_sram] getWidth] / 1000.0}]
set train_height [expr {[[$db findMaster $train_sram] getHeight] / 1000.0}]
set train_width  [expr {[[$db findMaster $train_sram] getWidth] / 1000.0}]

# OUTLINE AND TRACKS
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $flow_dir/lib/tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set middle [expr {($core_x0 + $core_x1) / 2}]

# DATA SRAMS
# The line's low half is read towards the host pins in the west and its
# high half is written from the port-controller pins in the east, so the
# two macros face outwards, the low half west and the high half east, and
# no SRAM's own data crosses it. They stand apart, each 18 um beyond the
# trainer stacks that hold the middle of the south edge, so that every
# north-south cut of the core meets at most one macro column and keeps
# about 58 um of rows beside it; the data that passes an SRAM runs under
# it. Back to back at the middle, with the stacks beside or under them,
# the pair and the stacks closed the east-west routes around the high
# half's pins (runs: outline at 64% utilization). Both sit flush with the
# north edge, less the few nm that put their pins on the M4 tracks.
set train_column 18.0
set train_span [expr {2 * $train_width + $train_column}]
set data_reach [expr {$train_span / 2 + 18.0}]
set data_west_x [expr {$middle - $data_reach - $data_width}]
set data_east_x [expr {$middle + $data_reach}]
set data_y [on_m4_tracks $data_sram [expr {$core_y1 - $data_height}] down]
set data_srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $data_sram ? [$inst getName] : [continue]}
}]]
if {[llength $data_srams] != 2 || ![string match *u_data_high* [lindex $data_srams 0]]} {
  error "floorplan: expected the data SRAMs u_data_high and u_data_low, found $data_srams"
}
place_macro -macro_name [lindex $data_srams 1] -location [list $data_west_x $data_y] -orientation R0 -exact
place_macro -macro_name [lindex $data_srams 0] -location [list $data_east_x $data_y] -orientation MY -exact

# TRAINER SRAMS
# Two stacks of two, pins facing across the trainer column, centred on the
# middle and flush with the south edge, next to the shared pins.
set train_west_x [expr {$middle - $train_span / 2}]
set train_east_x [expr {$train_west_x + $train_width + $train_column}]
set train_y [on_m4_tracks $train_sram $core_y0 up]

# Abutted, the upper SRAM's lowest M4 pin lies closer to the lower one's
# obstruction than M4 spacing allows, so the stacks keep a small gap that
# no cell may enter.
set train_gap 0.3
set train_upper_y [on_m4_tracks $train_sram [expr {$train_y + $train_height + $train_gap}] up]
set train_srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $train_sram ? [$inst getName] : [continue]}
}]]
foreach name $train_srams x [list $train_west_x $train_west_x $train_east_x $train_east_x] \
        y [list $train_y $train_upper_y $train_y $train_upper_y] \
        orientation {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach x [list $train_west_x $train_east_x] {
  odb::dbBlockage_create $block [expr {round($x * 1000)}] [expr {round(($train_y + $train_height) * 1000)}] \
    [expr {round(($x + $train_width) * 1000)}] [expr {round($train_upper_y * 1000)}]
}

set free_band [expr {$data_y - $halo - ($train_upper_y + $train_height + $halo)}]
puts "floorplan: free band between the SRAM rows [format %.1f $free_band] um"
if {$free_band < $band} {
  error "floorplan: free band of $free_band um is under $band um"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo
add_missing_taps TAPCELL_ASAP7_75t_R 25

# POWER GRID
# Rails on M1 and M2 follow the rows. M5 straps cross the SRAMs' M4 rails
# and M6 straps are the block's supply pins for the top's M7. The M5 pitch
# is 4.32 um (5.4 um at the freeze outline): the same power on a 13%
# smaller core draws about 15% more current per strap, and the worst drop
# lay on the row rails beside a data SRAM, between M5 straps. The denser
# straps cut that rail length by a fifth for two more M5 tracks in 90.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $data_sram $train_sram] -halo $halo
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# PINS
# Host pins on the west edge and port-controller pins on the east edge,
# each on M4 and M6. Shared, clock, reset and test pins on the south edge,
# on M5, around the middle.
set host_pins [get_ports host_*]
set cxl_pins [get_ports cxl_*]
set south_pins [get_ports -quiet {clk_core rst_core_n scan_* dct_* acc_* deg_* cfg_* stat_*}]
set south_span 80.0
set_io_pin_constraint -pin_names $host_pins -region left:*
set_io_pin_constraint -pin_names $cxl_pins -region right:*
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$middle - $south_span / 2}]-[expr {$middle + $south_span / 2}]
place_pins -hor_layers {M4 M6} -ver_layers M5

# SCAN
# Chains are stitched by location after the first global placement.
scan_swap scan_en

save_stage floorplan
