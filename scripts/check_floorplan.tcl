# Holds a laid-out level and the flow's settings to the floorplan and scan
# targets. Run as: openroad -exit scripts/check_floorplan.tcl with LEVEL and
# DEF set; prints one line per check and ends with FLOORPLAN PASS or exits 1.

set level $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# READ
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "menkalinan_pf"} {
  read_lef $::env(BLOCK_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# EXPECTED FLOORPLAN
# Edge and layers of each port group, the highest signal layer in the flow,
# the chain count, and the utilization bound.
if {$level eq "pf_channel"} {
  set pin_rules {
    {host_*  W {M4 M6}}
    {cxl_*   E {M4 M6}}
    {*       S {M5}}
  }
  set top_layer M6
  set chains 8
  set utilization_min 63.0
  set utilization_max 65.0
  set flow_files {flow/pf_channel/floorplan.tcl flow/pf_channel/place.tcl flow/pf_channel/clock.tcl flow/pf_channel/eco.tcl}
} else {
  set pin_rules {
    {host*   W {M4 M6}}
    {cxl*    E {M4 M6}}
    {*       N {M5 M7}}
  }
  set top_layer M7
  set chains 34
  set utilization_min ""
  set utilization_max ""
  set flow_files {flow/menkalinan_pf/floorplan.tcl flow/menkalinan_pf/place.tcl flow/menkalinan_pf/clock.tcl flow/menkalinan_pf/eco.tcl}
}
set halo 2000

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization_max eq ""} {
  report utilization 1 [format "%.1f%% (no bound at this level)" $utilization]
} else {
  report utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%% (%.1f%% to %.1f%%)" $utilization $utilization_min $utilization_max]
}

# PIN SIDES AND LAYERS
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach rule $pin_rules {
    lassign $rule pattern edge layers
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      # A pin belongs to the edge that its shape touches.
      set side [expr {[$box yMax] >= [$die yMax] ? "N" : [$box yMin] <= [$die yMin] ? "S" : [$box xMin] <= [$die xMin] ? "W" : [$box xMax] >= [$die xMax] ? "E" : "inside"}]
      if {$side ne $edge || [lsearch $layers $layer] < 0} {
        lappend misplaced "$name ($side $layer, expected $edge [join $layers /])"
      }
    }
  }
}
report pin_sides [expr {[llength $misplaced] == 0 && $pins > 0}] \
  "$pins pin shapes, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# MACROS
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] not fixed"
  }
}
report macros_placed [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros [lrange $macro_faults 0 4]"

# The trainer SRAMs form pairs that face each other across their column,
# and the data SRAMs a pair that stands back to back with its pins facing
# outwards, towards the logic that reads and writes each half. The kit's
# SRAM pins lie on the west edge of an unflipped macro.
if {$level eq "pf_channel"} {
  set facing_faults {}
  foreach {master_name facing} {fakeram7_64x256 outward fakeram7_128x64 inward} {
    set rows [dict create]
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name} {
        dict lappend rows [[$inst getBBox] yMin] $inst
      }
    }
    dict for {y group} $rows {
      set group [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $group]
      if {[llength $group] != 2} {
        lappend facing_faults "$master_name row at [um $y] holds [llength $group]"
        continue
      }
      lassign $group west east
      if {$facing eq "inward"} {
        set ok [expr {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX}}]
      } else {
        set ok [expr {[$west getOrient] in {R0 MX} && [$east getOrient] in {MY R180}}]
      }
      if {!$ok} {
        lappend facing_faults "$facing: [$west getName] [$west getOrient] and [$east getName] [$east getOrient]"
      }
    }
  }
  report macro_orientation [expr {[llength $facing_faults] == 0}] "trainer pairs face inward, data pair outward [lrange $facing_faults 0 3]"
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      if {[$master getType] ne "CORE_WELLTAP"} {
        incr intruders
      }
    }
  }
}
report keep_outs [expr {$intruders == 0}] "$intruders cells within [um $halo] um of a macro"

# CHANNELS
# At the top, the plain channel between neighbouring partitions is at most
# 12 um, as the specification sets.
if {$level eq "menkalinan_pf"} {
  set parts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pf_channel"} {
      lappend parts $inst
    }
  }
  set parts [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $parts]
  set gaps {}
  for {set i 0} {$i < [llength $parts] - 1} {incr i} {
    set upper [[lindex $parts $i] getBBox]
    set lower [[lindex $parts [expr {$i + 1}]] getBBox]
    lappend gaps [expr {[um [expr {[$upper yMin] - [$lower yMax]}]]}]
  }
  set plain [lsort -real $gaps]
  set widest_plain [lindex $plain end-1]
  report partitions [expr {[llength $parts] == 4}] "[llength $parts] partitions"
  report channels [expr {[llength $parts] == 4 && $widest_plain <= 12.0}] \
    "gaps [join $gaps {, }] um; the widest but the band is $widest_plain um (at most 12)"
}

# ROUTING LAYERS
set layer_faults {}
foreach file $flow_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match signal clock} [regexp -all -inline {set_routing_layers -signal M2-(M[0-9]) -clock M2-(M[0-9])} $text] {
    if {$signal ne $top_layer || $clock ne $top_layer} {
      lappend layer_faults "$file: $signal/$clock"
    }
  }
  if {![regexp {set_routing_layers} $text]} {
    lappend layer_faults "$file sets no routing layers"
  }
}
report routing_layers [expr {[llength $layer_faults] == 0}] "top signal layer $top_layer [join $layer_faults {; }]"

# SCAN CHAINS
# A chain starts at a scan input port and runs from each flop's QN to the
# next flop's SI. Count the chains and their flops, and the scan flops left
# out of every chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Port and hold buffers may sit on the chain, so the search passes through
# buffers and inverters, down a buffer tree of a high-fanout flop too, and
# along the repeaters of the top's long scan wires (up to 64 cells).
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          if {[string match scan_in* [[$iterm getMTerm] getName]]} {
            return block
          }
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set frontier $further
  }
  return NULL
}

set chained 0
set started 0
foreach bterm [$block getBTerms] {
  if {![string match scan*_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set steps 0
  set next NULL
  while {$net ne "NULL" && $steps < 100000} {
    set next [next_on_chain $net]
    if {$next eq "NULL" || $next eq "block"} {
      break
    }
    incr steps
    set net [[$next findITerm QN] getNet]
  }
  if {$steps > 0 || $next eq "block"} {
    incr started
  }
  incr chained $steps
}
# The flow keeps the link divider out of the chains (flow/pf_channel/place.tcl).
set kept_out 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match {u_link_clock.divider_q*} [$inst getName]]} {
    incr kept_out
  }
}
report scan_chains [expr {$started == $chains && $chained + $kept_out == $scan_flops}] \
  "$started chains from scan inputs (expected $chains), $chained of $scan_flops scan flops chained, $kept_out kept out"

if {$failures > 0} {
  puts "FLOORPLAN FAIL $level: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS $level"
