# Put taps into every row stretch that no tap reaches within reach um. The
# tap step can skip rows shorter than 14 um beside a macro and leave row ends
# beyond its step, and a partition's columns and the top's port-buffer
# strips are made of short rows.
proc add_missing_taps {master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set reach_dbu [ord::microns_to_dbu $reach]

  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps_by_row $y $x
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set taps [expr {[dict exists $taps_by_row $y] ? [lsort -integer [dict get $taps_by_row $y]] : {}}]

    set covered $x0
    foreach x [concat [lmap tap $taps {expr {$tap >= $x0 && $tap < $x1 ? $tap : [continue]}}] [list [expr {$x1 + $reach_dbu}]]] {
      while {$x - $reach_dbu > $covered} {
        set place [expr {min($covered + $reach_dbu, $x1 - 2 * $width)}]
        set place [expr {max($x0 + $width, $x0 + ($place - $x0) / $site * $site)}]
        set tap [odb::dbInst_create $block $master TAP_FILL_${added}]
        $tap setOrient [$row getOrient]
        $tap setLocation $place $y
        $tap setPlacementStatus LOCKED
        incr added
        set covered [expr {$place + $reach_dbu}]
      }
      set covered [expr {max($covered, $x + $reach_dbu)}]
    }
  }
  puts "taps: $added added in rows that the tap step left without one"
  return $added
}
