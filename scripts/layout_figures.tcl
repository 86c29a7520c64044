set level $::env(LEVEL)
set stage $::env(STAGE)
set database $::env(DATABASE)
set def_file $::env(DEF)
set figures_file $::env(FIGURES)

foreach file [list $database $def_file $::env(PENDING)] {
  if {![file exists $file]} {
    puts "LAYOUT FIGURES FAIL $level: $file is missing"
    exit 1
  }
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# LIMITS
# Utilization is bounded in the partition only. The top's core is set by
# four partitions and the band, so its figure is reported alone.
if {$level eq "pf_channel"} {
  set utilization_max 64.0
  set top_layer M6
} else {
  set utilization_max ""
  set top_layer M7
}
set channel_max 12.0
set slvt_max 35.0

# PENDING KEYS
set pending [dict create]
set handle [open $::env(PENDING)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s} "$line " -> key]} {
    dict set pending $key 1
  }
}
close $handle

set failures 0
set figures {}
proc judge {figure ok text} {
  global level pending failures
  set key own_layout_${level}_$figure
  if {$ok} {
    set verdict PASS
  } elseif {[dict exists $pending $key]} {
    set verdict PENDING
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-8s %-12s %s" $verdict $figure $text]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name]
                || [string match FILLER* $name] || [string match TAPCELL* $name]}]
}

# UTILIZATION
# Cells, taps and macros over the core. Fill and decap cells do not count.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend figures utilization_pct [format %.1f $utilization]
if {$utilization_max eq ""} {
  judge utilization 1 [format "%.1f%% of the core (no limit at this level)" $utilization]
} else {
  judge utilization [expr {$utilization <= $utilization_max}] \
    [format "%.1f%% of the core (at most %.1f%%)" $utilization $utilization_max]
}

# SLVT SHARE
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
lappend figures slvt_pct [format %.1f $slvt_share] slvt_cells $slvt cells $cells
judge slvt [expr {$cells > 0 && $slvt_share <= $slvt_max}] \
  [format "%.1f%% of %d standard cells (at most %.1f%%)" $slvt_share $cells $slvt_max]

# PLAIN CHANNELS
# A channel is the gap between two facing macro edges, or between a macro
# edge and the core edge, over the length that they share with nothing else
# in between. It is plain when it holds no rows or rows with nothing but
# taps. A gap between two partitions, or between a partition and the core
# edge, is a channel of the top whatever the placer put there, since the
# top has no unit of logic of its own outside the band.
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macro_boxes {}
set partition_names [dict create]
foreach inst $macros {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    dict set partition_names [$inst getName] 1
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc blocked {region skip} {
  global macro_boxes
  foreach entry $macro_boxes {
    lassign $entry name box
    if {$name ni $skip && [boxes_overlap $region $box]} {
      return 1
    }
  }
  return 0
}

# Rows and placed cells other than taps, fill and decap, by region.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc holds_any {region boxes} {
  foreach box $boxes {
    if {[boxes_overlap $region $box]} {
      return 1
    }
  }
  return 0
}

set channels {}
set edges [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach entry $macro_boxes {
  lassign $entry name box
  lassign $box x0 y0 x1 y1

  # to other macros, east and north only, so each pair is seen once
  foreach other $macro_boxes {
    lassign $other other_name other_box
    lassign $other_box ox0 oy0 ox1 oy1
    if {$other_name eq $name} continue
    set low [expr {max($y0, $oy0)}]
    set high [expr {min($y1, $oy1)}]
    if {$ox0 >= $x1 && $high > $low} {
      lappend channels [list $name $other_name [list $x1 $low $ox0 $high] [expr {$ox0 - $x1}]]
    }
    set low [expr {max($x0, $ox0)}]
    set high [expr {min($x1, $ox1)}]
    if {$oy0 >= $y1 && $high > $low} {
      lappend channels [list $name $other_name [list $low $y1 $high $oy0] [expr {$oy0 - $y1}]]
    }
  }

  # to the core edges
  lassign $edges cx0 cy0 cx1 cy1
  lappend channels [list $name "core west" [list $cx0 $y0 $x0 $y1] [expr {$x0 - $cx0}]]
  lappend channels [list $name "core east" [list $x1 $y0 $cx1 $y1] [expr {$cx1 - $x1}]]
  lappend channels [list $name "core south" [list $x0 $cy0 $x1 $y0] [expr {$y0 - $cy0}]]
  lappend channels [list $name "core north" [list $x0 $y1 $x1 $cy1] [expr {$cy1 - $y1}]]
}

set widest 0.0
set widest_text "none"
set wide {}
set plain_count 0
foreach channel $channels {
  lassign $channel first second region gap
  if {$gap <= 0} continue
  if {[blocked $region [list $first $second]]} continue
  set partitions [expr {[dict exists $partition_names $first] && ([dict exists $partition_names $second] || [string match core* $second])}]
  if {!$partitions && [holds_any $region $row_boxes] && [holds_any $region $cell_boxes]} continue
  incr plain_count
  set width [um $gap]
  set text [format "%.2f um between %s and %s" $width $first $second]
  if {$width > $widest} {
    set widest $width
    set widest_text $text
  }
  if {$width > $channel_max} {
    lappend wide $text
  }
}
lappend figures widest_plain_channel_um [format %.2f $widest] plain_channels $plain_count
judge channel [expr {[llength $wide] == 0}] \
  "$plain_count plain channels, widest $widest_text (at most $channel_max um)"
foreach text $wide {
  puts "         wider than $channel_max um: $text"
}

# MACROS ON THE GRID
# Each macro lies on the manufacturing grid, has no quarter turn, and its
# signal pins lie on the tracks of their layers, so that the router reaches
# them without jogs.
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set tracks [dict create]
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$track_grid getGridY]
  } else {
    set coordinates [$track_grid getGridX]
  }
  set lookup [dict create]
  foreach value $coordinates {
    dict set lookup $value 1
  }
  dict set tracks [$layer getName] [list [$layer getDirection] $lookup]
}

set macro_faults {}
set pins_checked 0
foreach inst $macros {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off the [um $grid] um grid"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend macro_faults "$name turned $orient"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mpins [$mterm getMPins]
    if {[llength $mpins] == 0} continue
    set shapes [[lindex $mpins 0] getGeometry]
    if {[llength $shapes] == 0} continue
    set layer [[lindex $shapes 0] getTechLayer]
    if {$layer eq "NULL" || ![dict exists $tracks [$layer getName]]} continue
    lassign [dict get $tracks [$layer getName]] direction lookup
    set box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    incr pins_checked
    if {![dict exists $lookup $centre]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend macro_faults "$name has $off_track pins off their tracks"
  }
}

# The partitions turn their shared edge, south as placed, towards the band
# in the middle of the top.
if {$level eq "menkalinan_pf"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "pf_channel"} continue
    set box [$inst getBBox]
    set expected [expr {[$box yMin] >= $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend macro_faults "[$inst getName] is [$inst getOrient], expected $expected"
    }
  }
}

# An SRAM's pins lie on its west edge as placed, so they must face a
# column that holds rows, never the core edge or another macro.
set facing 0
foreach inst $macros {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} continue
  set box [$inst getBBox]
  set reach [expr {6 * [$block getDbUnitsPerMicron]}]
  if {[$inst getOrient] in {R0 MX}} {
    set region [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  if {[blocked $region [list [$inst getName]]] || ![holds_any $region $row_boxes]} {
    lappend macro_faults "[$inst getName] ([$inst getOrient]) has its pins facing no logic"
  } else {
    incr facing
  }
}
lappend figures macros [llength $macros] macro_pins_checked $pins_checked macro_faults [llength $macro_faults]
judge macros [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros, $pins_checked signal pins checked, $facing SRAMs facing logic, [llength $macro_faults] faults"
foreach fault [lrange $macro_faults 0 9] {
  puts "         $fault"
}

# ROUTING LAYERS
# Signal and clock wires are read from the stage's DEF (the NETS section,
# not the supply nets), and port shapes from the database. A stage without
# wires fails here, since its layers cannot be judged.
set layer_rank [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_rank [$layer getName] [$layer getRoutingLevel]
  }
}
set limit_rank [dict get $layer_rank $top_layer]
set used [dict create]
set above {}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict get $layer_rank $layer] > $limit_rank} {
        lappend above "port [$bterm getName] on $layer"
      }
    }
  }
}

set wired_nets 0
set handle [open $def_file]
set in_nets 0
set net ""
set net_layers {}
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s+\d+} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net $name
    set counted 0
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
    dict incr used $layer
    if {!$counted} {
      incr wired_nets
      set counted 1
    }
    if {[dict exists $layer_rank $layer] && [dict get $layer_rank $layer] > $limit_rank} {
      lappend above "net $net on $layer"
    }
  }
}
close $handle

set layers_text [join [lmap layer [lsort [dict keys $used]] {format "%s %d" $layer [dict get $used $layer]}] ", "]
lappend figures wired_nets $wired_nets layers_above [llength $above]
if {$wired_nets == 0} {
  judge layers 0 "no signal or clock wires in the $stage stage (highest layer allowed $top_layer)"
} else {
  judge layers [expr {[llength $above] == 0}] \
    "$wired_nets nets wired, segments by layer: $layers_text; [llength $above] above $top_layer"
}
foreach item [lrange $above 0 9] {
  puts "         above $top_layer: $item"
}

# FIGURES FILE
set out [open $figures_file w]
foreach {key value} [concat [list level $level stage $stage] $figures] {
  puts $out "$key $value"
}
close $out

if {$failures} {
  puts "LAYOUT FIGURES FAIL $level $stage: $failures figures missed"
  exit 1
}
puts "LAYOUT FIGURES PASS $level $stage"
