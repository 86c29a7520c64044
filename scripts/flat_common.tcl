proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "input missing: $path"
  }
}

# Standard cells of one corner in all three threshold voltages, and the
# SRAMs, which have a typical view only. Where the kit holds two releases
# of a library, the older one is read, which matches the other groups.
proc read_corner_libraries {platform corner} {
  set tags [dict create slow SS fast FF]
  if {![dict exists $tags $corner]} {
    fail "unknown corner $corner (slow or fast)"
  }
  set tag [dict get $tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
      if {[llength $files] == 0} {
        fail "no $group $vt library at $tag in $platform/lib/NLDM"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# The four copies of the partition, by cell name.
proc channel_instances {} {
  set channels [lsort [lmap cell [get_cells -filter "ref_name == pf_channel" *] {get_full_name $cell}]]
  if {[llength $channels] != 4} {
    fail "expected four pf_channel instances in the top's netlist, found [llength $channels]"
  }
  return $channels
}

# What the partition's own constraints hold beyond the top's. The top
# defines each link clock on the partition's cxl_clk pin, because its
# timing view hides the divider. Flat, the link flops hang off the
# link-down gate inside the partition, so the clock is defined again there
# under the same name, as the partition's constraints define it once the
# tree is built. A clock defined again keeps its port delays.
proc add_partition_constraints {mode channels} {
  if {$mode eq "func"} {
    foreach channel $channels {
      if {![regexp {(\d+)$} $channel -> number]} {
        fail "partition instance $channel has no channel number"
      }
      set gate [get_cells -filter "ref_name =~ ICGx*_ASAP7_75t_*" $channel/*u_link_clock*]
      if {[llength $gate] != 1} {
        fail "expected one link-down clock gate under $channel, found [llength $gate]"
      }
      set link_root [get_pins [get_full_name $gate]/CLK]
      create_generated_clock -name clk_link$number -source [get_ports clk_core] -divide_by 2 $link_root
      create_generated_clock -name clk_link${number}_fwd -source $link_root -master_clock clk_link$number \
        -divide_by 1 [get_ports cxl${number}_clk]
    }
    set_clock_uncertainty -setup 50 [get_clocks clk_link*]
    set_clock_uncertainty -hold 8 [get_clocks clk_link*]
  }

  # The top's constraints take the derates off the partition instances,
  # whose timing views already carry them. Flat, their cells are timed from
  # Liberty, so the partition's own derates are set on them again.
  set_timing_derate -cell_delay -early 0.95 [get_cells $channels]
  set_timing_derate -cell_delay -late 1.05 [get_cells $channels]

  # The partition's SRAMs have a typical view only.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
}

# Drivers with loads that the SPEF files left without parasitics. Tie
# cells are left out, because their nets carry a constant.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    puts $text
    fail "the parasitic annotation report has no count of unannotated drivers"
  }
  set count 0
  foreach name [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "no parasitics: $name"
      incr count
    }
  }
  return $count
}

# Rows of signoff/pending. The project's own keys have no colon.
proc read_pending {path} {
  set pending [dict create]
  if {![file exists $path]} {
    return $pending
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
  return $pending
}
