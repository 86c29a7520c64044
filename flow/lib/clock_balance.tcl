# Mean late arrival of a clock's rising edge at the clock pins of its
# edge-triggered flops whose names match a pattern, SRAMs and clock makers
# left out.
proc mean_flop_arrival {clock {flops *}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    if {![string match $flops [get_full_name $cell]]} continue
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 $pin
    set text [sta::redirect_string_end]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} {
    error "clock_balance: no flop of $clock matching $flops has an arrival"
  }
  return [expr {$total / $count}]
}

# Buffers put one by one ahead of a tree's root buffer, next to it, until
# the mean arrival of one group of flops comes within 10 ps of that of
# another plus an offset. Each group is a clock and a pattern of flop names.
# Each buffer is tried as every listed cell, and the cell that brings the
# group nearest to its target stays: one step of the slowest cell (about
# 37 ps at SS for the regular-threshold BUFx4) would otherwise overshoot
# the target by up to most of a step.
proc delay_tree_root {root_buffer delayed reference offset buffer_cells most} {
  set db [ord::get_db]
  set root_input [get_full_name [get_pins -of_objects [get_cells [$root_buffer getName]] -filter "direction == input"]]
  set root_iterm [lindex [lmap iterm [$root_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [$root_buffer getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set added 0} {$added <= $most} {incr added} {
    set arrival [mean_flop_arrival {*}$delayed]
    set target [expr {[mean_flop_arrival {*}$reference] + $offset}]
    puts [format "clock_balance: %d buffers, %s at %.1f ps, target %.1f ps" $added [join $delayed] $arrival $target]
    if {$arrival >= $target - 10.0} {
      return $added
    }
    if {$added == $most} break
    insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins [get_pins $root_input] -location $location \
      -buffer_name clock_delay -net_name clock_delay
    set buffer [[[$root_iterm getNet] getFirstOutput] getInst]
    set best ""
    foreach cell $buffer_cells {
      $buffer swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([mean_flop_arrival {*}$delayed] - $target)}]
      puts [format "clock_balance: as %s, %.1f ps from the target" $cell $miss]
      if {$best eq "" || $miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    $buffer swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    if {$best_miss <= 10.0} {
      puts [format "clock_balance: %d buffers, the last as %s, %s %.1f ps from its target" \
              [expr {$added + 1}] $best [join $delayed] $best_miss]
      return [expr {$added + 1}]
    }
  }
  puts "clock_balance: $most buffers did not bring [join $delayed] to its target"
  return $most
}
