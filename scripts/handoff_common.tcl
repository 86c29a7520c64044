proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "input missing: $path"
  }
}

# One level's final database with the flow's own setup, both corners and
# their parasitics, as the constraints are read once the tree is built.
# The flow keeps the reset pins' hold checks for its repair only, so that
# switch is cleared here, as in sign-off.
proc load_final_level {level input_dir sdc_file} {
  foreach name {final.odb final_slow.spef final_fast.spef} {
    require_file $input_dir/$name
  }
  require_file $sdc_file
  set ::env(BUILD_DIR) $input_dir
  set ::env(SDC_FILE) $sdc_file
  uplevel #0 [list source flow/$level/setup.tcl]
  unset -nocomplain ::flow_shift_hold
  read_db $input_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $input_dir/final_$corner.spef
  }
  set ::clock_tree_built 1
}

# Every clock is propagated once the constraints are read, as in sign-off.
proc propagate_clocks {} {
  set_propagated_clock [all_clocks]
}

# Text of a file written by write_sdc, less its own comment lines.
proc written_constraints {path} {
  set in [open $path]
  set lines {}
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

# Standard cells of one corner in all three threshold voltages, and the
# SRAMs, which have a typical view only. Where the kit holds two releases of
# a library, the older one is read, as in the flow.
proc read_corner_libraries {platform corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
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

# The four copies of the partition in the top's netlist.
proc channel_instances {} {
  set channels [lsort [lmap cell [get_cells -filter "ref_name == pf_channel" *] {get_full_name $cell}]]
  if {[llength $channels] != 4} {
    fail "expected four pf_channel instances in the top's netlist, found [llength $channels]"
  }
  return $channels
}

# Both levels flat at one corner: the top's netlist, with the partition's
# netlist and parasitics under each copy. Gives the copies.
proc read_flat_top {input_dir channel_dir corner} {
  foreach path [list $input_dir/final.v $input_dir/final_$corner.spef $channel_dir/final.v $channel_dir/final_$corner.spef] {
    require_file $path
  }
  read_verilog $channel_dir/final.v
  read_verilog $input_dir/final.v
  link_design menkalinan_pf
  set channels [channel_instances]
  read_spef $input_dir/final_$corner.spef
  foreach channel $channels {
    read_spef -path $channel $channel_dir/final_$corner.spef
  }
  return $channels
}

# Once the top's constraints are read, each link clock is moved to the
# link-down gate inside its partition, where the partition's own
# constraints put it once the tree is built. The top's constraints set a
# cell derate of 1.0 on the partitions, whose timing views were taken to
# carry their own, so flat the partitions' cells and SRAMs get the
# partition's derates back.
proc flat_partition_timing {channels} {
  foreach channel $channels {
    regexp {(\d+)$} $channel -> number
    set gate [get_cells -filter "ref_name =~ ICGx*_ASAP7_75t_*" $channel/*u_link_clock*]
    if {[llength $gate] != 1} {
      fail "expected one link-down clock gate under $channel, found [llength $gate]"
    }
    set link_root [get_pins [get_full_name $gate]/CLK]
    create_generated_clock -name clk_link$number -source [get_ports clk_core] -divide_by 2 $link_root
    create_generated_clock -name clk_link${number}_fwd -source $link_root -master_clock clk_link$number \
      -divide_by 1 [get_ports cxl${number}_clk]
  }
  set_timing_derate -cell_delay -early 0.95 [get_cells $channels]
  set_timing_derate -cell_delay -late 1.05 [get_cells $channels]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
}

# Rows of signoff/pending. The project's own keys have no colon.
proc read_pending {path} {
  set pending [dict create]
  if {![file exists $path]} {
    fail "no pending list $path"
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
