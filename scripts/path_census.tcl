proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "census: $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "census: no file $path"
  }
  return $path
}

proc seconds_since {start} {
  format %.2f [expr {([clock milliseconds] - $start) / 1000.0}]
}

set database  [require_file [require_env DATABASE]]
set sdc_file  [require_file [require_env SDC_FILE]]
set platform  [require_env FLOW_HOME]/platforms/asap7
set spef_file ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef_file [require_file $::env(SPEF)]
}

# SLOW CORNER LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      error "census: no $group $vt library at SS in $platform/lib/NLDM"
    }
    read_liberty [lindex $files 0]
  }
}
set srams {fakeram7_64x256 fakeram7_128x64}
foreach macro $srams {
  read_liberty [require_file $platform/lib/NLDM/$macro.lib]
}

# LAYOUT
# A timer that cannot read the router's database takes the DEF of the
# same stage, with the kit's LEF.
if {[file extension $database] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $srams {
    read_lef $platform/lef/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}

# ANALYSIS SETTINGS
set sta_crpr_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics $spef_file
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# FULL UPDATE
sta::arrivals_invalid
set start [clock milliseconds]
sta::find_timing_cmd 1
set update_time [seconds_since $start]

puts "database      $database"
puts "parasitics    $parasitics"
puts "constraints   $sdc_file"
puts "update        $update_time s at [sta::thread_count] threads"
puts "endpoints     [sta::endpoint_count]"

# The router's own timer keeps no tag or clock info tables, so their
# counts are reported as missing rather than as zero.
foreach {label counter} {tags tag_count "tag groups" tag_group_count "clock infos" clk_info_count} {
  if {[llength [info commands ::sta::$counter]]} {
    puts [format "%-13s %s" $label [sta::$counter]]
  } else {
    puts [format "%-13s %s" $label "not kept by this timer"]
  }
}
puts "stored paths  [sta::path_count]"

# PATHS AT THE ENDPOINTS
# Every path held at each endpoint vertex, both edges, early and late.
# The prefix of a register array is its instance name without bit
# indices and the synthesis suffix, as in u_demand_table.entry_addr.
set endpoint_paths [dict create]
set prefix_paths [dict create]
set prefix_endpoints [dict create]
set total_paths 0
foreach pin [sta::endpoints] {
  set count 0
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach edge {rise fall} {
      foreach min_max {min max} {
        set iterator [sta::Vertex_path_iterator $vertex $edge $min_max]
        while {[$iterator has_next]} {
          $iterator next
          incr count
        }
        $iterator finish
      }
    }
  }
  set name [get_full_name $pin]
  dict set endpoint_paths $name $count
  incr total_paths $count

  set owner [string map {\\ {}} $name]
  if {[string first / $owner] >= 0} {
    set owner [string range $owner 0 [expr {[string last / $owner] - 1}]]
  }
  regsub -all {\[[0-9]+\]} $owner {} owner
  regsub {\$.*$} $owner {} owner
  dict incr prefix_paths $owner $count
  dict incr prefix_endpoints $owner
}
puts "endpoint paths $total_paths"

puts "\nEndpoints with the most paths"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $endpoint_paths]
foreach {name count} [lrange $ranked 0 19] {
  puts [format "  %9d  %s" $count $name]
}

puts "\nPaths by array prefix"
puts [format "  %9s  %9s  %s" paths endpoints prefix]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $prefix_paths]
foreach {owner count} [lrange $ranked 0 29] {
  puts [format "  %9d  %9d  %s" $count [dict get $prefix_endpoints $owner] $owner]
}

# CLOCK GATE ENABLES
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
puts "\nClock gates   [llength $gates]"
if {[llength $gates]} {
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  if {[llength $enables] != [llength $gates]} {
    error "census: found [llength $enables] ENA pins on [llength $gates] clock gates"
  }
  foreach min_max {max min} check {setup hold} {
    set worst [find_timing_paths -to $enables -path_delay $min_max -group_path_count 1]
    if {[llength $worst] == 0} {
      puts "  $check at ENA: no timed path"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $worst {list [get_property $end slack] $end}]] 0 1]
    puts [format "  %-5s at ENA: slack %s ps at %s" $check [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    report_checks -to $enables -path_delay $min_max -format end
  }
}

# PORT SEARCHES
# One thread, as the audit session runs. A named input that does not
# exist stops the census; only the default host input may fall back to
# another host input.
if {[info exists ::env(SEARCH_INPUTS)] && $::env(SEARCH_INPUTS) ne ""} {
  set inputs $::env(SEARCH_INPUTS)
} else {
  set host_input {host_req_addr[5]}
  if {[llength [get_ports -quiet $host_input]] == 0} {
    set host_inputs [lsort [lmap port [get_ports -quiet -filter "direction == input" host_*] {get_full_name $port}]]
    if {[llength $host_inputs] == 0} {
      error "census: no host input"
    }
    set host_input [lindex $host_inputs 0]
  }
  set inputs [list {cxl_s2m0_data[300]} $host_input rst_core_n]
}

set_thread_count 1
puts "\nSearches from one input at [sta::thread_count] thread"
foreach input $inputs {
  set port [get_ports -quiet $input]
  if {[llength $port] != 1 || [get_full_name $port] ne $input} {
    error "census: no single input port $input"
  }
  set start [clock milliseconds]
  set ends [find_timing_paths -path_delay min_max -from $port]
  puts [format "  %8s s  %3d path ends  %s" [seconds_since $start] [llength $ends] $input]
}
