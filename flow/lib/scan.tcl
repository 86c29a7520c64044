# Swap every plain flop for the scan flop of the same size and threshold
# voltage. The kit's scan_replace fails on ASAP7, so the swap is done here on
# the database. Flops with an asynchronous reset (the reset synchronizers'
# first two stages) have no scan twin and stay.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size vt]} {
      lappend flops $inst SDF${edge}x${size}_ASAP7_75t_$vt
    }
  }

  foreach {inst scan_name} $flops {
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
  }
  puts "scan: [expr {[llength $flops] / 2}] flops swapped"
}

# Flops that make a clock (the link divider) stay out of the chains, since
# a chain through them is a path from the clock entry into the leaves that
# hold repair cannot mend. Their scan input takes the functional input, so
# they divide in every mode. The level names them in ::scan_keep_out.
proc kept_out_of_chains {inst} {
  if {![info exists ::scan_keep_out]} {
    return 0
  }
  foreach pattern $::scan_keep_out {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc tie_kept_out_flops {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [kept_out_of_chains $inst]} {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect [[$inst findITerm D] getNet]
      incr kept
    }
  }
  puts "scan: $kept flops kept out of the chains"
}

# The net on a port, made if the port has none.
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port}_net]
    $bterm connect $net
  }
  return $net
}

# The net on an output pin, made if the pin has none.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

# Scan flops in shift order. A synchronizer's first stage is kept right in
# front of its second, so that its output never reaches another flop or a
# scan output: the crossing check allows the first stage one reader.
# With by_location, units are taken column by column (columns of
# column_width um), upwards and downwards in turn. Flops of the clocks in
# late_clocks come after all others, so that the functional mode sees few
# shift paths between clocks and hold repair has little to mend on them.
proc scan_units {by_location column_width {late_clocks {}}} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![kept_out_of_chains $inst]} {
      dict set flops [$inst getName] $inst
    }
  }

  set units {}
  set seconds [dict create]
  dict for {name inst} $flops {
    set first_end [string last stage_1 $name]
    if {$first_end >= 0} {
      set partner [string replace $name $first_end [expr {$first_end + 6}] stage_2]
      if {[dict exists $flops $partner]} {
        lappend units [list $inst [dict get $flops $partner]]
        dict set seconds $partner 1
        continue
      }
    }
    lappend units [list $inst]
  }
  set units [lmap unit $units {
    if {[llength $unit] == 1 && [dict exists $seconds [[lindex $unit 0] getName]]} continue
    set unit
  }]

  if {!$by_location} {
    return [lsort -command {apply {{a b} {
      string compare [[lindex $a 0] getName] [[lindex $b 0] getName]
    }}} $units]
  }

  set late [register_names $late_clocks]
  set step [ord::microns_to_dbu $column_width]
  set keyed {}
  foreach unit $units {
    set first [lindex $unit 0]
    lassign [$first getLocation] x y
    set group [dict exists $late [$first getName]]
    set column [expr {$x / $step}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $group $column $height [$first getName] $unit]
  }
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 4}]
}

# Names of the registers of the given clocks, as a dict for lookup.
proc register_names {clocks} {
  set names [dict create]
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock -cells] {
      dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $names
}

# Centre of a port's pin, in dbu.
proc port_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pick for each port the nearest unit from candidates that no earlier
# port took. Returns the picks in port order and the candidates left.
proc nearest_units {ports candidates} {
  set picks {}
  foreach port $ports {
    lassign [port_centre $port] px py
    set best -1
    set best_distance 0
    set index 0
    foreach unit $candidates {
      lassign [[lindex $unit 0] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "scan: no flop left for $port"
    }
    lappend picks [lindex $candidates $best]
    set candidates [lreplace $candidates $best $best]
    puts "scan: $port takes [[lindex $picks end 0] getName] at [format %.1f [expr {$best_distance / 1000.0}]] um"
  }
  return [list $picks $candidates]
}

# Cut the shift order into chains of nearly equal length and wire each from
# scan_in[n] to scan_out[n]. Each chain starts at the flop nearest its
# scan_in pin and ends at the one nearest its scan_out pin, both single
# flops of end_clock, so that the functional mode can hold the chain ends
# to the port budgets. Earlier chain wiring is removed first, so the same
# proc stitches again by location after global placement.
proc scan_stitch {chain_count by_location {column_width 10} {end_clock clk_core} {late_clocks {}}} {
  set block [ord::get_db_block]
  set units [scan_units $by_location $column_width $late_clocks]

  foreach unit $units {
    foreach inst $unit {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }

  tie_kept_out_flops
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength $unit]
  }

  # CHAIN ENDS
  set in_ports {}
  set out_ports {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend in_ports "scan_in\[$chain\]"
    lappend out_ports "scan_out\[$chain\]"
  }
  set heads {}
  set tails {}
  set body $units
  if {$by_location} {
    set end_flops [register_names $end_clock]
    foreach clock $late_clocks {
      dict for {name _} [register_names $clock] {
        dict unset end_flops $name
      }
    }
    set candidates [lmap unit $units {
      if {[llength $unit] > 1 || ![dict exists $end_flops [[lindex $unit 0] getName]]} continue
      set unit
    }]
    lassign [nearest_units $in_ports $candidates] heads candidates
    lassign [nearest_units $out_ports $candidates] tails candidates
    set ends [dict create]
    foreach unit [concat $heads $tails] {
      dict set ends [[lindex $unit 0] getName] 1
    }
    set body [lmap unit $units {
      if {[dict exists $ends [[lindex $unit 0] getName]]} continue
      set unit
    }]
  }

  # CHAINS
  # Each chain takes its share of the body in shift order, between its
  # own two ends.
  set end_count [expr {[llength $heads] ? 2 : 0}]
  set lengths {}
  set done 0
  set index 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net [lindex $in_ports $chain]]
    set start $done
    if {$end_count} {
      set done [link_unit [lindex $heads $chain] previous $done]
    }
    set bound [expr {$flop_count * ($chain + 1) / $chain_count - $end_count / 2}]
    while {$index < [llength $body] && ($done < $bound || $chain == $chain_count - 1)} {
      set done [link_unit [lindex $body $index] previous $done]
      incr index
    }
    if {$end_count} {
      set done [link_unit [lindex $tails $chain] previous $done]
    }
    connect_scan_out $chain $previous
    lappend lengths [expr {$done - $start}]
  }
  if {$done != $flop_count} {
    error "scan: stitched $done of $flop_count flops"
  }
  puts "scan: $flop_count flops in $chain_count chains of $lengths"
}

# Wire the flops of one unit behind the net in previous_name.
proc link_unit {unit previous_name done} {
  upvar $previous_name previous
  foreach inst $unit {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr done
  }
  return $done
}

# Move scan_out[n] from its old driver to the end of its chain. The old
# driver (a tie cell, or the port buffer behind it) goes with its net,
# because a net left behind keeps the port's name, and a netlist written
# from the DEF then joins it to the port.
proc connect_scan_out {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  $bterm connect $net
}

# Remove a net that only its driver holds, and the driver if it is a tie
# cell or a buffer, then the buffer's input net in the same way.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      break
    }
    set input "NULL"
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
