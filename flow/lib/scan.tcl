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
# column_width um), upwards and downwards in turn.
proc scan_units {by_location column_width} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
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

  set step [ord::microns_to_dbu $column_width]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr {$x / $step}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [[lindex $unit 0] getName] $unit]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Cut the shift order into chains of nearly equal length and wire each from
# scan_in[n] to scan_out[n]. Earlier chain wiring is removed first, so the
# same proc stitches again by location after global placement.
proc scan_stitch {chain_count by_location {column_width 10}} {
  set block [ord::get_db_block]
  set units [scan_units $by_location $column_width]

  foreach unit $units {
    foreach inst $unit {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }

  set flop_count 0
  foreach unit $units {
    incr flop_count [llength $unit]
  }

  set chain 0
  set done 0
  set lengths {0}
  set previous [port_net "scan_in\[0\]"]
  foreach unit $units {
    if {$chain < $chain_count - 1 && $done >= $flop_count * ($chain + 1) / $chain_count} {
      connect_scan_out $chain $previous
      incr chain
      lappend lengths 0
      set previous [port_net "scan_in\[$chain\]"]
    }
    foreach inst $unit {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      lset lengths end [expr {[lindex $lengths end] + 1}]
      incr done
    }
  }
  connect_scan_out $chain $previous
  puts "scan: $flop_count flops in [llength $lengths] chains of $lengths"
}

# Move scan_out[n] from its tie cell to the end of its chain, and remove a
# tie cell that is left without loads.
proc connect_scan_out {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}
