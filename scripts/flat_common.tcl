proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "input missing: $path"
  }
}

set sram_macros {fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# Standard cells of one corner in all three threshold voltages, and the
# SRAMs, which have a typical view only. Where the kit holds two releases
# of a library, the older one is read, which matches the other groups.
proc read_corner_libraries {platform corner} {
  set tags [dict create slow SS typical TT fast FF]
  if {![dict exists $tags $corner]} {
    fail "unknown corner $corner (slow, typical or fast)"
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
  foreach macro $::sram_macros {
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

proc object_kind {object} {
  if {[regexp {_p_([A-Za-z]+)$} $object -> kind]} {
    return $kind
  }
  return name
}

# While a partition's constraints are read, get_full_name gives names
# inside the copy.
proc absolute_name {object} {
  if {[info commands ::flat_saved::get_full_name] ne ""} {
    return [::flat_saved::get_full_name $object]
  }
  get_full_name $object
}

proc full_names {objects} {
  lmap object $objects {absolute_name $object}
}

# TOP CONSTRAINTS
# The budget procedure counts port budgets from the register nearest the
# mean clock arrival of the registers that it finds. In the top's sign-off
# the partitions and the SRAMs are macros, which it leaves out. Flat, it
# would rank the partitions' registers too and pick one of them, so the
# inputs of the partitions and of the SRAMs are held while the top's
# constraints are read. The procedure then sees the top's own registers,
# as in the top's sign-off. The max-delay bounds and the reference pins
# are recorded on the way.
set top_max_delays {}
set reference_pins [dict create]

proc record_max_delay {args} {
  lappend ::top_max_delays $args
  uplevel 1 [list ::flat_saved::set_max_delay {*}$args]
}

proc record_port_delay {command args} {
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { set reference [lindex $args [incr index]] }
    }
  }
  if {$reference ne ""} {
    if {[object_kind $clock] eq "Clock"} {
      set clock [get_full_name $clock]
    }
    dict set ::reference_pins $clock [get_full_name $reference] 1
  }
  uplevel 1 [list ::flat_saved::$command {*}$args]
}

proc read_top_constraints {sdc_file channels} {
  set held {}
  foreach channel $channels {
    lappend held {*}[get_pins -quiet -filter "direction == input" $channel/*]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    lappend held {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
  }
  set loads {}
  foreach pin $held {
    if {[get_property $pin is_hierarchical]} {
      set net [get_nets -quiet [get_full_name $pin]]
      if {$net ne ""} {
        lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
      }
    } else {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    fail "no partition or SRAM inputs were found to hold while the top's constraints are read"
  }
  set_disable_timing $loads

  namespace eval ::flat_saved {}
  rename set_max_delay ::flat_saved::set_max_delay
  rename set_input_delay ::flat_saved::set_input_delay
  rename set_output_delay ::flat_saved::set_output_delay
  proc ::set_max_delay {args} { uplevel 1 [list record_max_delay {*}$args] }
  proc ::set_input_delay {args} { uplevel 1 [list record_port_delay set_input_delay {*}$args] }
  proc ::set_output_delay {args} { uplevel 1 [list record_port_delay set_output_delay {*}$args] }
  set status [catch {read_sdc $sdc_file} message]
  foreach command {set_max_delay set_input_delay set_output_delay} {
    rename ::$command ""
    rename ::flat_saved::$command ::$command
  }
  unset_disable_timing $loads
  if {$status} {
    fail "the top's constraints stopped: $message"
  }

  # Every reference pin must be a register of the top itself.
  dict for {clock pins} $::reference_pins {
    foreach pin [dict keys $pins] {
      set cell [get_cells -of_objects [get_pins $pin]]
      if {[string match fakeram* [get_property $cell ref_name]]} {
        fail "port budgets on $clock count from an SRAM clock pin, $pin"
      }
      foreach channel $channels {
        if {[string match $channel/* $pin]} {
          fail "port budgets on $clock count from $pin, inside $channel"
        }
      }
    }
  }
}

# PARTITION CONSTRAINTS
# Each partition's own constraints are read as they are, once for each
# copy, with get_cells, get_pins and get_nets inside the copy. What a
# command means in the flat session depends on whether it names the
# partition's ports, so the commands below are translated while the file is
# read:
# - Clocks on the partition's ports are the top's clocks of the same name,
#   with the channel number after the name where the top has one
#   (clk_link becomes clk_link2). Their periods must agree.
# - A generated clock on an inner pin is created under the top's name. A
#   forwarded clock on a port whose source is an inner pin gives the top's
#   forwarded clock that source. Uncertainties apply to these clocks only.
# - Port delays, drive, load and case analysis on the ports are the top's.
# - Derates without objects apply to the partition's cells and nets.
# - Exceptions from the partition's inputs start at the cells that the
#   input drives inside the copy, so that a bound counts from the partition
#   pin. They are held back until the top's bounds have been judged up to
#   those cells (bound_top_segments), because a bound that starts at a pin
#   cuts every other path there.
# Any other command that constrains timing stops the run.
set partition_commands {get_full_name create_clock create_generated_clock set_clock_uncertainty get_ports all_inputs
  all_outputs get_clocks set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
  set_timing_derate set_max_delay set_false_path set_multicycle_path source at_mean_arrival}
set untranslated_commands {set_min_delay set_clock_groups set_disable_timing set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_clock_latency set_clock_transition
  set_propagated_clock group_path set_sense set_clock_sense set_data_check set_clock_gating_check
  set_max_time_borrow set_min_pulse_width set_ideal_network set_logic_zero set_logic_one set_annotated_delay
  set_annotated_check set_load_pin set_port_fanout_number set_fanout_load set_operating_conditions
  set_wire_load_model set_resistance mean_clock_arrival}

set partition_clock_names [dict create]
set partition_port_clocks [dict create]
set owned_clocks [dict create]
set deferred_exceptions {}

namespace eval ::partition_sdc {
  variable channel ""
  variable instance ""
  variable number ""
  variable ports {}
}

proc ::partition_sdc::refuse {message} {
  variable channel
  fail "constraints of $channel: $message"
}

# Options of one command, as a dict, and the objects that follow them.
proc ::partition_sdc::split_args {arguments flags} {
  set options [dict create]
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set options $word 1
      } else {
        dict set options $word [lindex $arguments [incr index]]
      }
    } else {
      lappend objects $word
    }
  }
  return [list $options $objects]
}

proc ::partition_sdc::is_port {object} {
  variable ports
  expr {[object_kind $object] eq "Pin" && [dict exists $ports [absolute_name $object]]}
}

proc ::partition_sdc::all_ports {objects} {
  if {[llength $objects] == 0} {
    return 0
  }
  foreach object $objects {
    if {![is_port $object]} {
      return 0
    }
  }
  return 1
}

proc ::partition_sdc::any_port {objects} {
  foreach object $objects {
    if {[is_port $object]} {
      return 1
    }
  }
  return 0
}

proc ::partition_sdc::top_clock_name {name} {
  variable number
  set candidates [list $name$number]
  if {[regexp {^(.*)_fwd$} $name -> base]} {
    lappend candidates ${base}${number}_fwd
  }
  lappend candidates $name
  foreach candidate $candidates {
    if {[llength [::flat_saved::get_clocks -quiet $candidate]] == 1} {
      return $candidate
    }
  }
  refuse "clock $name has no counterpart among the top's clocks ([join $candidates {, }])"
}

proc ::partition_sdc::clock_name {clock} {
  if {[object_kind $clock] eq "Clock"} {
    return [absolute_name $clock]
  }
  if {![dict exists $::partition_clock_names $clock]} {
    refuse "clock $clock is not one of the partition's clocks"
  }
  return [dict get $::partition_clock_names $clock]
}

# Cells that a partition input drives inside the copy.
proc ::partition_sdc::inner_loads {pin} {
  set name [absolute_name $pin]
  set loads [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    refuse "input $name drives nothing inside the partition"
  }
  return $loads
}

proc ::partition_sdc::get_full_name {object} {
  variable channel
  set name [::flat_saved::get_full_name $object]
  if {[string match $channel/* $name]} {
    return [string range $name [string length $channel/] end]
  }
  return $name
}

proc ::partition_sdc::get_ports {args} {
  variable ports
  lassign [split_args $args {-quiet}] options patterns
  set direction ""
  if {[dict exists $options -filter]} {
    if {![regexp {^direction == (input|output)$} [dict get $options -filter] -> direction]} {
      refuse "get_ports -filter [dict get $options -filter] has no translation"
    }
  }
  foreach option [dict keys $options] {
    if {$option ni {-quiet -filter}} {
      refuse "get_ports $option has no translation"
    }
  }
  set found {}
  foreach pattern [join $patterns] {
    set matched 0
    dict for {name pin} $ports {
      if {[string match $pattern [lindex [split $name /] end]]} {
        set matched 1
        if {$direction eq "" || [get_property $pin direction] eq $direction} {
          lappend found $pin
        }
      }
    }
    if {!$matched && ![dict exists $options -quiet]} {
      refuse "get_ports $pattern matches no port of the partition"
    }
  }
  return $found
}

proc ::partition_sdc::all_inputs {args} {
  if {[llength $args]} {
    refuse "all_inputs $args has no translation"
  }
  get_ports -filter "direction == input" *
}

proc ::partition_sdc::all_outputs {args} {
  if {[llength $args]} {
    refuse "all_outputs $args has no translation"
  }
  get_ports -filter "direction == output" *
}

proc ::partition_sdc::get_clocks {args} {
  lassign [split_args $args {-quiet}] options patterns
  set found {}
  foreach pattern [join $patterns] {
    set matched 0
    dict for {name top_name} $::partition_clock_names {
      if {[string match $pattern $name]} {
        lappend found {*}[::flat_saved::get_clocks $top_name]
        set matched 1
      }
    }
    if {!$matched && ![dict exists $options -quiet]} {
      refuse "get_clocks $pattern matches none of the partition's clocks"
    }
  }
  return $found
}

proc ::partition_sdc::create_clock {args} {
  lassign [split_args $args {-add}] options targets
  set targets [join $targets]
  if {![all_ports $targets]} {
    refuse "create_clock on an inner pin has no translation"
  }
  set name [dict get $options -name]
  set top_name [top_clock_name $name]
  set top_period [get_property [::flat_saved::get_clocks $top_name] period]
  if {abs($top_period - [dict get $options -period]) > 0.001} {
    refuse "clock $name has period [dict get $options -period], the top's $top_name $top_period"
  }
  dict set ::partition_clock_names $name $top_name
  foreach target $targets {
    dict set ::partition_port_clocks [absolute_name $target] $top_name
  }
}

proc ::partition_sdc::create_generated_clock {args} {
  lassign [split_args $args {-add -invert -combinational}] options targets
  set targets [join $targets]
  set name [dict get $options -name]
  set top_name [top_clock_name $name]
  set source [join [dict get $options -source]]
  dict unset options -name
  dict unset options -source
  if {[dict exists $options -master_clock]} {
    dict set options -master_clock [::flat_saved::get_clocks [clock_name [dict get $options -master_clock]]]
  }
  dict set ::partition_clock_names $name $top_name

  if {[all_ports $targets]} {
    # A forwarded clock leaves at the top's own port. Only an inner source
    # changes it.
    if {[any_port $source]} {
      return
    }
    set targets [get_property [::flat_saved::get_clocks $top_name] sources]
  } elseif {[any_port $targets]} {
    refuse "generated clock $name on ports and inner pins at once has no translation"
  } elseif {[all_ports $source]} {
    set source_clocks [lsort -unique [lmap pin $source {dict get $::partition_port_clocks [absolute_name $pin]}]]
    if {[llength $source_clocks] != 1} {
      refuse "generated clock $name has a source with no single clock of the top"
    }
    set source [get_property [::flat_saved::get_clocks [lindex $source_clocks 0]] sources]
  }
  set words {}
  dict for {option value} $options {
    lappend words $option
    if {$value ne "1" || $option in {-divide_by -multiply_by -edges -edge_shift -duty_cycle}} {
      lappend words $value
    }
  }
  ::flat_saved::create_generated_clock -name $top_name -source $source {*}$words $targets
  dict set ::owned_clocks $top_name 1
}

proc ::partition_sdc::set_clock_uncertainty {args} {
  lassign [split_args $args {-setup -hold}] options objects
  if {[dict exists $options -from] || [dict exists $options -to]} {
    refuse "set_clock_uncertainty between clocks has no translation"
  }
  lassign $objects value clocks
  set owned [lmap clock $clocks {
    if {![dict exists $::owned_clocks [absolute_name $clock]]} continue
    set clock
  }]
  if {[llength $owned]} {
    ::flat_saved::set_clock_uncertainty {*}[dict keys $options] $value $owned
  }
}

# Nets inside the copy, without those of its ports, which the top's wires
# continue and whose derates the top sets.
proc ::partition_sdc::inner_nets {} {
  variable ports
  set port_names [dict create]
  foreach name [dict keys $ports] {
    dict set port_names [lindex [split $name /] end] 1
  }
  lmap net [get_nets *] {
    if {[dict exists $port_names [get_full_name $net]]} continue
    set net
  }
}

proc ::partition_sdc::on_ports_only {command args} {
  set objects [join [lindex $args end]]
  if {![all_ports $objects]} {
    refuse "$command on inner pins has no translation"
  }
}

foreach command {set_case_analysis set_driving_cell set_load set_input_delay set_output_delay} {
  proc ::partition_sdc::$command {args} "on_ports_only $command {*}\$args"
}

proc ::partition_sdc::set_timing_derate {args} {
  variable instance
  lassign [split_args $args {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay}] options objects
  if {[llength $objects] > 1} {
    ::flat_saved::set_timing_derate {*}$args
    return
  }
  set flags [dict keys $options]
  set kinds [lmap kind {-cell_delay -cell_check -net_delay} {
    if {$kind ni $flags} continue
    set kind
  }]
  if {[llength $kinds] == 0} {
    set kinds {-cell_delay -net_delay}
  }
  set flags [lmap flag $flags {
    if {$flag in {-cell_delay -cell_check -net_delay}} continue
    set flag
  }]
  foreach kind $kinds {
    if {$kind eq "-net_delay"} {
      ::flat_saved::set_timing_derate $kind {*}$flags [lindex $objects 0] [inner_nets]
    } else {
      ::flat_saved::set_timing_derate $kind {*}$flags [lindex $objects 0] $instance
    }
  }
}

proc ::partition_sdc::exception {command args} {
  variable channel
  lassign [split_args $args {-setup -hold -start -end -rise -fall -ignore_clock_latency -reset_path}] options objects
  foreach option {-to -through -rise_to -fall_to -rise_through -fall_through} {
    if {[dict exists $options $option] && [any_port [join [dict get $options $option]]]} {
      refuse "$command $option a partition port has no translation"
    }
  }
  foreach option {-rise_from -fall_from} {
    if {[dict exists $options $option] && [any_port [join [dict get $options $option]]]} {
      refuse "$command $option a partition port has no translation"
    }
  }
  if {![dict exists $options -from] || ![any_port [join [dict get $options -from]]]} {
    ::flat_saved::$command {*}$args
    return
  }

  # Bounds of the partition's asynchronous inputs start inside the copy.
  set from [join [dict get $options -from]]
  set is_bound [expr {$command eq "set_max_delay"
                      || ($command eq "set_false_path" && [dict exists $options -hold] && ![dict exists $options -setup])}]
  if {!$is_bound || ![all_ports $from] || [dict exists $options -to] || [dict exists $options -through]} {
    refuse "$command -from partition ports is translated only as a max-delay bound with its hold cut"
  }
  set loads {}
  foreach pin $from {
    if {[get_property $pin direction] ne "input"} {
      refuse "$command -from the output [absolute_name $pin] has no translation"
    }
    lappend loads {*}[inner_loads $pin]
  }
  set words [lmap word $args {
    if {$word eq [dict get $options -from]} {
      set word $loads
    }
    set word
  }]
  lappend ::deferred_exceptions [list $command $words $loads $channel [full_names $from]]
}

foreach command {set_max_delay set_false_path set_multicycle_path} {
  proc ::partition_sdc::$command {args} "exception $command {*}\$args"
}

# The port budgets that the procedure gives are dropped with the port
# delays, so it is not run over the flat design for the partition.
proc ::partition_sdc::source {file} {
  if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
    refuse "source $file has no translation"
  }
}

proc ::partition_sdc::at_mean_arrival {clock} {
  list -clock $clock
}

proc ::partition_sdc::untranslated {command args} {
  refuse "$command has no translation in the flat session"
}

proc read_partition_constraints {sdc_file channels} {
  namespace eval ::flat_saved {}
  foreach channel $channels {
    if {![regexp {(\d+)$} $channel -> number]} {
      fail "partition instance $channel has no channel number"
    }
    set ::partition_sdc::channel $channel
    set ::partition_sdc::number $number
    set ::partition_sdc::instance [get_cells $channel]
    set ::partition_sdc::ports [dict create]
    foreach pin [get_pins $channel/*] {
      dict set ::partition_sdc::ports [absolute_name $pin] $pin
    }
    set ::partition_clock_names [dict create]
    set ::partition_port_clocks [dict create]

    set saved {}
    foreach command [concat $::partition_commands $::untranslated_commands] {
      if {[info commands ::$command] ne ""} {
        rename ::$command ::flat_saved::$command
        lappend saved $command
      }
      if {$command in $::partition_commands} {
        proc ::$command {args} "uplevel 1 \[list ::partition_sdc::$command {*}\$args\]"
      } else {
        proc ::$command {args} "::partition_sdc::untranslated $command {*}\$args"
      }
    }
    current_instance $channel
    set status [catch {uplevel #0 [list ::flat_saved::source $sdc_file]} message]
    current_instance
    foreach command [concat $::partition_commands $::untranslated_commands] {
      rename ::$command ""
      if {$command in $saved} {
        rename ::flat_saved::$command ::$command
      }
    }
    if {$status} {
      fail "constraints of $channel stopped: $message"
    }
  }
}

# TOP BOUNDS UP TO THE PARTITION PINS
# A max-delay bound of the top from its own pins would run on through a
# partition input to the partition's synchronizer, which the partition
# bounds again from its pin. The top's bound is therefore judged up to the
# cells that the partition input drives, and the partition's from there.
# The first returns the segments, whose endpoints are those cells.
proc bound_top_segments {} {
  set segments {}
  set loads {}
  foreach entry $::deferred_exceptions {
    if {[lindex $entry 0] eq "set_max_delay"} {
      lappend loads {*}[lindex $entry 2]
    }
  }
  foreach bound $::top_max_delays {
    lassign [::partition_sdc::split_args $bound {-ignore_clock_latency -rise -fall -reset_path}] options objects
    if {![dict exists $options -from] || [dict exists $options -to] || [dict exists $options -through]} {
      continue
    }
    set from [full_names [join [dict get $options -from]]]
    set by_start [dict create]
    foreach load $loads {
      foreach start [full_names [get_fanin -to $load -startpoints_only -flat]] {
        if {$start in $from} {
          dict lappend by_start $start $load
        }
      }
    }
    dict for {start ends} $by_start {
      set start_object [get_ports -quiet $start]
      if {$start_object eq ""} {
        set start_object [get_pins $start]
      }
      set words [lmap word $bound {
        if {$word eq [dict get $options -from]} {
          set word $start_object
        }
        set word
      }]
      set_max_delay {*}$words -to $ends
      lappend segments [list $start_object $ends]
    }
  }
  return $segments
}

proc release_top_segments {segments} {
  foreach segment $segments {
    lassign $segment start ends
    unset_path_exceptions -setup -from $start -to $ends
  }
}

proc apply_partition_bounds {} {
  foreach entry $::deferred_exceptions {
    lassign $entry command words
    $command {*}$words
  }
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
