source [file dirname [info script]]/setup.tcl

read_db $build_dir/place.odb
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set delay_buffer [$db findMaster BUFx4_ASAP7_75t_R]

# New clock cell on a fresh net: its input joins from_net, and its output
# drives the returned net. The cell is placed at x, y (um) and legalized with
# the rest at the end of the stage.
proc add_clock_cell {name master from_net x y {type CLOCK}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_[string tolower $type]]
  $net setSigType $type
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  return $net
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Mean of the rising clock arrivals at a list of pins, in ps.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock: no clock arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# The trunk's long wires are timed on global routes, since the average wire
# of the placement estimate makes them about 40 ps slower than routed. Every
# balancing step and the repair use the same estimate.
proc estimate_on_routes {} {
  global_route
  estimate_parasitics -global_routing
}

proc min_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc max_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Mean rising slew at a list of pins, in ps.
proc mean_slew {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin slew_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Insertion of the partition's core tree at its clk_core pin: the mean
# arrival of its core flops, which the partition's views stage writes
# beside the timing view. The view itself gives only the latest core flop
# and the link divider; the latest less half the tree's 60 ps skew bound,
# used before, put the band about 20 ps later than planned once the gated
# arrays had brought the partition's skew to 26 ps.
proc partition_insertion {file} {
  set in [open $file]
  set lines [lsearch -all -inline -not -glob [split [read $in] \n] {#*}]
  close $in
  set value [string trim [join $lines]]
  if {![string is double -strict $value]} {
    error "clock: $file holds no insertion delay"
  }
  return $value
}

# One buffer in front of a single input pin, placed beside that pin or
# moved from it by dx (um).
proc insert_delay_stage {name master iterm {dx 0.0}} {
  lassign [box_center [$iterm getBBox]] x y
  set new_net [add_clock_cell $name $master [$iterm getNet] [expr {$x + $dx}] $y]
  $iterm disconnect
  $iterm connect $new_net
}

# The net of the trunk's band buffer or of the band's tree whose driver
# output arrives nearest to a target, and how far off it is. With not_after
# set, only nets that arrive by the target count. The band's root and its
# delay stages are no taps: they are small buffers, and a divider hung on
# one of them (release 1.3 trial) delayed the whole band by 58 ps.
proc nearest_tap {target band_net {not_after 0}} {
  set block [ord::get_db_block]
  set best_net ""
  set best_error 1e9
  set earliest_net ""
  set earliest 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    if {![string match clock_trunk_band $driver_name] && ![string match *_[$band_net getName] $driver_name]} continue
    set arrival [get_property [sta::find_pin $driver_name/Y] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_net $net
    }
    if {$not_after && $arrival > $target + 1.0} continue
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  # With every tap later than the target, the earliest one comes closest.
  if {$best_net eq "" && $earliest_net ne ""} {
    puts [format "clock: no tap by %.1f ps, the earliest arrives at %.1f ps" $target $earliest]
    return [list $earliest_net [expr {$earliest - $target}]]
  }
  if {$best_net eq ""} {
    error "clock: no tap for a target of $target ps"
  }
  return [list $best_net $best_error]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off
# the root now and joined to the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $dct_sram $acc_sram]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# TRUNK
# The root mux stands at the clk_core pin. The trunk runs down the column of
# the partitions' clock pins on large buffers: one at the mux, one in the
# channel between u_channel0 and u_channel1, and one in the middle of the
# band. Each partition pin takes its buffer from the trunk buffer nearest to
# it, so that u_channel0 hangs on the channel buffer and the band buffer
# drives no wire back north. The band buffer also feeds the root of the
# band's register tree, which takes every other sink of the old root.
set root_mux [$block findInst u_core_clock_mux.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
set row_height 0.270
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]
lassign [box_center [[$block findBTerm clk_core] getBBox]] pin_x
lassign [box_center [[[$block findInst u_channel0] findITerm clk_core] getBBox]] trunk_x
$root_mux setLocation [expr {round(($pin_x - 1.0) * 1000)}] [expr {round(($core_top - 2 * $row_height) * 1000)}]
$root_mux setPlacementStatus PLACED

set channel_y [expr {([[[$block findInst u_channel0] getBBox] yMin] + [[[$block findInst u_channel1] getBBox] yMax]) / 2000.0}]
set band_top [expr {[[[$block findInst u_channel1] getBBox] yMin] / 1000.0}]
set band_bottom [expr {[[[$block findInst u_channel2] getBBox] yMax] / 1000.0}]
set band_y [expr {($band_top + $band_bottom) / 2}]

set old_sinks [$root_net getITerms]
set trunk_net [add_clock_cell clock_trunk_pin $trunk_buffer $root_net $trunk_x [expr {$core_top - 4 * $row_height}]]
set channel_net [add_clock_cell clock_trunk_channel $trunk_buffer $trunk_net $trunk_x $channel_y]
set split_net [add_clock_cell clock_trunk_band $trunk_buffer $channel_net $trunk_x $band_y]

# The band root and its delay stages stand west of the trunk buffer, a
# half strap pitch apart, since the band draws nearly all of the top's
# current and these cells stacked on one spot made the worst drop on VSS.
# The root drives only the root buffer of the band's tree, so a mid-size
# buffer serves, and its small input keeps each delay stage near 25 ps.
set stage_step 2.7
set band_net [add_clock_cell clock_band_root [$db findMaster BUFx8_ASAP7_75t_R] $split_net [expr {$trunk_x - 2 * $stage_step}] $band_y]

# Each partition pin gets a buffer of its own beside it, in the band or in
# the channel next to the pin, so that the far pins see a sharp edge.
set partition_nets {}
foreach index {0 1 2 3} {
  lassign [box_center [[[$block findInst u_channel$index] findITerm clk_core] getBBox]] x y
  set y [expr {$index < 2 ? $y - 2 * $row_height : $y + 2 * $row_height}]
  set tap [expr {abs($y - $channel_y) < abs($y - $band_y) ? $channel_net : $split_net}]
  lappend partition_nets [add_clock_cell clock_partition$index $trunk_buffer $tap $x $y]
}

# The trunk's long wires are routed at twice the width and spacing, which
# halves their resistance on the 120 to 150 um runs between its buffers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $trunk_net $channel_net $split_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

foreach iterm $old_sinks {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $root_mux} continue
  set name [[$iterm getInst] getName]
  $iterm disconnect
  if {[regexp {^u_channel(\d)$} $name -> index]} {
    $iterm connect [lindex $partition_nets $index]
  } else {
    $iterm connect $band_net
  }
}

# CONFIGURATION DIVIDER SIZES
# clk_cfg comes after the divider's clock-to-output, the inverter from its
# QN and the mux, which synthesis left small (222 ps for the chain at SS).
# Larger fast cells shorten the chain, so that the divider can be tapped
# late enough on the trunk for clk_cfg to reach its flops with the band.
set cfg_mux [$block findInst u_cfg_clock_mux.u_mux]
set cfg_flop [$block findInst {u_cfg_divider.count[1]$_DFF_P_}]
if {$cfg_mux eq "NULL" || $cfg_flop eq "NULL"} {
  error "clock: no configuration mux or divider output flop"
}
set cfg_inverter [[[$cfg_mux findITerm A1] getNet] getFirstOutput]
if {$cfg_inverter eq "NULL" || ![string match INV* [[[$cfg_inverter getInst] getMaster] getName]]} {
  error "clock: no inverter between the divider and the configuration mux"
}
foreach {inst master} [list $cfg_flop SDFHx4_ASAP7_75t_SL [$cfg_inverter getInst] INVx4_ASAP7_75t_SL \
                           $cfg_mux AO22x2_ASAP7_75t_SL] {
  $inst swapMaster [$db findMaster $master]
}

# CLOCK TREE
# The trunk and the partition buffers stay as built. The tree builder
# builds the band's register tree and the configuration clock's tree only,
# of low-threshold buffers, as in the partition.
set cfg_net [[$cfg_mux findITerm Y] getNet]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -clk_nets [list [$band_net getName] [$cfg_net getName]]

# Divided clocks move their roots once the tree exists, so the constraints
# are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_on_routes

# PARTITION PINS
# u_channel1 and u_channel2 sit beside the band buffer and u_channel0 beside
# the channel buffer, so their pins come before that of u_channel3. Each pin
# is brought to the latest one in two steps: delay stages in front of its
# own buffer while its gap is over most of a stage, then the size of its
# own buffer that leaves the smallest gap. Stages and pin buffers are of the
# trunk's low threshold, and the pin buffers stay large: a small
# regular-threshold buffer on the pin load (release 1.3) was 2.1 times as
# slow at SS as at FF, against 1.5 for the trunk's, which left u_channel0
# 15 ps early at SS and 28 ps early at FF, and put a 61.6 ps clock slew on
# its first flops. The pins are balanced once here, and again once the
# divider, the shift mux and the SRAMs hang on the trunk and the band's
# tree, since those loads made the pins on the band buffer about 10 ps later.
set pin_delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set pin_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
               BUFx6f_ASAP7_75t_L}
set pin_stages 0

proc pin_arrival {index} {
  return [get_property [get_pins u_channel$index/clk_core] arrival_max_rise]
}

proc balance_partition_pins {} {
  global pin_delay_buffer pin_sizes pin_stages
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stage_delay 25.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [lmap index {0 1 2 3} {pin_arrival $index}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest - [tcl::mathfunc::min {*}$arrivals] < 3.0} break
    foreach index {0 1 2 3} {
      set buffer [$block findInst clock_partition$index]
      # A stage goes in while it brings the pin nearer to the latest.
      while {$latest - [pin_arrival $index] > 0.5 * $stage_delay && $pin_stages < 16} {
        set before [pin_arrival $index]
        insert_delay_stage clock_partition${index}_delay_$pin_stages $pin_delay_buffer [$buffer findITerm A]
        incr pin_stages
        estimate_on_routes
        set stage_delay [expr {max(10.0, [pin_arrival $index] - $before)}]
      }
      if {abs($latest - [pin_arrival $index]) < 2.0} continue
      # The arrival does not fall steadily with the buffer's size, since a
      # smaller input also speeds up the net that drives it: every size is
      # tried and the one nearest to the latest kept.
      set best [$buffer getMaster]
      set best_gap [expr {abs($latest - [pin_arrival $index])}]
      foreach size $pin_sizes {
        $buffer swapMaster [$db findMaster $size]
        estimate_on_routes
        set gap [expr {abs($latest - [pin_arrival $index])}]
        if {$gap < $best_gap} {
          set best [$buffer getMaster]
          set best_gap $gap
        }
      }
      $buffer swapMaster $best
      estimate_on_routes
    }
  }
  set arrivals [lmap index {0 1 2 3} {format %.1f [pin_arrival $index]}]
  puts "clock: partition pins at $arrivals ps, $pin_stages delay stages"
}

set partition_pins [get_pins u_channel*/clk_core]
balance_partition_pins

# BAND DELAY
# The partitions' registers come after their clock pins by the insertion of
# the partition's own tree, the mean over its core flops that the
# partition's views stage writes. Buffers go in front of the band's root
# while the gap between the band's registers and the partitions' registers
# plus an offset is over half a stage. The port budgets count from the
# band's registers, so a later band takes from the host inputs' setup and
# gives to their hold, and the other way round at the host outputs. The
# clock plan puts the band 20 ps after the partitions' core flops, which
# keeps it within the core insertion target. All figures here are late
# arrivals at SS on estimated wires. Routed and extracted, the band's tree
# came out 35 ps earlier than this stage estimates it while the partitions'
# pins stayed within 2 ps, and the taps added after this step make the
# pins and the band later together (outline at 64% utilization, trials 2
# and 3). An offset of 30 ps left the band 13.5 ps nominal ahead of the
# partitions' core flops, so the offset is 30 + 13.5 + 20 = 65 ps (about
# 55 ps once the stage count is rounded and the taps are on).
set band_offset 65.0
set band_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match u_channel* [get_full_name $pin]]} {
    lappend band_clock_pins $pin
  }
}
set insertion [partition_insertion [string map {.lib _insertion.txt} [lindex $::env(BLOCK_LIBS) 0]]]
set band_input [[$block findInst clock_band_root] findITerm A]
set band_stages 0
set stage_delay 25.0
while {1} {
  set gap [expr {[mean_arrival $partition_pins] + $insertion + $band_offset - [mean_arrival $band_clock_pins]}]
  if {$gap < $stage_delay / 2 || $band_stages >= 20} break
  insert_delay_stage clock_band_delay_$band_stages $delay_buffer $band_input [expr {-$stage_step * (1 + $band_stages % 6)}]
  incr band_stages
  estimate_on_routes
  set stage_delay [expr {max(10.0, $gap - ([mean_arrival $partition_pins] + $insertion + $band_offset - [mean_arrival $band_clock_pins]))}]
}

puts [format "clock: partition pins %.1f to %.1f ps after %d stages, partition insertion %.1f ps" \
        [min_arrival $partition_pins] [max_arrival $partition_pins] $pin_stages $insertion]
puts [format "clock: band registers %.1f ps after the partitions' registers, %d stages" [expr {$band_offset - $gap}] $band_stages]

# CONFIGURATION DIVIDER
# The divider flop, its gate and the configuration tree come on top of the
# band's insertion. The divider is therefore clocked from the trunk or the
# tree level whose arrival is earlier by that much, so that clk_cfg reaches
# its registers with the band's registers.
set band_arrival [mean_arrival $band_clock_pins]
set cfg_arrival [mean_arrival [all_registers -clock clk_cfg -clock_pins]]
set divider_pins [get_pins -hierarchical {u_cfg_divider.count*/CLK}]
if {[llength $divider_pins] != 2} {
  error "clock: expected the two divider flops of u_cfg_divider, found [llength $divider_pins]"
}
set divider_target [expr {[mean_arrival $divider_pins] - ($cfg_arrival - $band_arrival)}]

# The two divider flops get a buffer of their own, whose input is then
# joined to the net of the right arrival.
set divider_iterms [lmap pin $divider_pins {$block findITerm [get_full_name $pin]}]
lassign [[[lindex $divider_iterms 0] getInst] getLocation] x y
set divider_net [add_clock_cell clock_divider $delay_buffer $band_net [expr {$x / 1000.0}] [expr {$y / 1000.0 + $row_height}]]
foreach iterm $divider_iterms {
  $iterm disconnect
  $iterm connect $divider_net
}
estimate_on_routes
set divider_target [expr {$divider_target - ([mean_arrival $divider_pins] - [get_property [sta::find_pin clock_divider/A] arrival_max_rise])}]
set divider_input [[$block findInst clock_divider] findITerm A]

# A clock input is joined to the latest tap that arrives by its target, and
# delay stages in front of it make up the rest. A stage whose delay
# overshoots the target by more than the gap it closed is taken out again:
# the first one stands at the end of the long wire from the trunk, whose
# slow edge made it 57 ps in a trial. Returns the tap, the stage count and
# the gap left.
proc tap_with_stages {iterm pin_name target band_net prefix} {
  global delay_buffer
  set block [ord::get_db_block]
  set tap [lindex [nearest_tap $target $band_net 1] 0]
  $iterm disconnect
  $iterm connect $tap
  estimate_on_routes
  set stages 0
  while {$target - [get_property [sta::find_pin $pin_name] arrival_max_rise] > 5.0 && $stages < 8} {
    set before [expr {$target - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
    set tap_net [$iterm getNet]
    insert_delay_stage ${prefix}_$stages $delay_buffer $iterm
    estimate_on_routes
    set after [expr {$target - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
    if {abs($after) < abs($before)} {
      incr stages
      continue
    }
    set stage [$block findInst ${prefix}_$stages]
    set stage_net [[$stage findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $tap_net
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
    estimate_on_routes
    break
  }
  return [list $tap $stages [expr {$target - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]]
}

lassign [tap_with_stages $divider_input clock_divider/A $divider_target $band_net clock_divider_delay] tap stages gap
puts [format "clock: band %.1f ps, clk_cfg %.1f ps before the move; divider on %s with %d stages (%.1f ps off its target)" \
        $band_arrival $cfg_arrival [$tap getName] $stages $gap]

# In the shift mode the configuration mux passes the root clock on its
# second input, which the tree builder took as a band sink. It moves to the
# tap whose arrival matches that of the divided clock at the first input,
# so that clk_cfg's registers keep their place against the band in both
# modes.
estimate_on_routes
set cfg_mux [$block findInst u_cfg_clock_mux.u_mux]
set shift_input [$cfg_mux findITerm B1]
set shift_target [get_property [sta::find_pin u_cfg_clock_mux.u_mux/A1] arrival_max_rise]
lassign [tap_with_stages $shift_input u_cfg_clock_mux.u_mux/B1 $shift_target $band_net clock_shift_delay] tap stages gap
puts [format "clock: shift input of the configuration mux on %s with %d stages (%.1f ps off its target)" \
        [$tap getName] $stages $gap]

# SCAN PATHS FROM THE DIVIDER
# The divider flops now take their clock well ahead of the band, and the
# scan inputs that they drive fail hold by about that much. Their outputs
# also carry clk_cfg, so timing repair leaves them alone. Hold cells go in
# front of each such scan input until it meets hold with 10 ps to spare.
set hold_cell [$db findMaster HB4xp67_ASAP7_75t_R]
set scan_pads 0
foreach pin $divider_pins {
  set flop [[$block findITerm [get_full_name $pin]] getInst]
  foreach output [$flop getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {[[$sink getMTerm] getName] ne "SI"} continue
      set sink_pin [sta::find_pin [[$sink getInst] getName]/SI]
      while {[get_property $sink_pin slack_min] < 10.0} {
        if {$scan_pads >= 20} {
          error "clock: [get_full_name $sink_pin] still misses hold after $scan_pads hold cells"
        }
        lassign [[$sink getInst] getLocation] x y
        set net [add_clock_cell clock_scan_hold_$scan_pads $hold_cell [$sink getNet] [expr {$x / 1000.0}] [expr {$y / 1000.0}] SIGNAL]
        $sink disconnect
        $sink connect $net
        incr scan_pads
        estimate_on_routes
      }
    }
  }
}
puts "clock: $scan_pads hold cells on scan inputs driven by the divider"

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads its net like some forty register pins, so each
# SRAM gets a buffer of its own beside the pin. The buffer hangs on the net
# one level above the nearest leaf of the band's tree, so that the SRAM is
# clocked with the registers of that leaf and the leaf keeps its load.
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  if {[string match clkbuf_leaf_*_[$band_net getName] [[$driver getInst] getName]]} {
    lappend leaf_nets $net
  }
}
if {[llength $leaf_nets] == 0} {
  error "clock: no leaf nets under [$band_net getName]"
}
set sram_index 0
foreach iterm $sram_clock_pins {
  lassign [box_center [$iterm getBBox]] x y
  set nearest ""
  set nearest_distance 1e9
  foreach net $leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x / 1000.0 - $x) + abs($driver_y / 1000.0 - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  set sram_net [add_clock_cell clock_sram$sram_index $trunk_buffer $parent $x $y]
  $iterm connect $sram_net
  incr sram_index
  puts [format "clock: %s beside its own buffer on %s" [[$iterm getInst] getName] [$parent getName]]
}

# PARTITION PINS AGAIN
# With every clock load in place, the pins are balanced once more. The band
# keeps its delay stages, so its offset from the partitions is printed as
# it now stands.
balance_partition_pins
puts [format "clock: band registers %.1f ps after the partitions' registers at the end" \
        [expr {[mean_arrival $band_clock_pins] - [mean_arrival $partition_pins] - $insertion}]]

# REPAIR
# As at placement, timing is repaired on global routes, on which the tree
# was balanced. A hold margin just under zero keeps the repair from padding
# ends that already meet hold, such as the CXL inputs, whose slack the
# partition view understates because it cannot share the divider's common
# clock path between the forwarded clock and the link registers.
estimate_on_routes
repair_timing -setup
repair_timing -hold -hold_margin -1
detailed_placement
estimate_on_routes
repair_timing -setup
detailed_placement
check_placement

save_stage clock
