# useful-skew mends for a routed top: not sourced by any stage
# tried on the fifteenth pass's routed top with its extraction (scripts/skew_trial.tcl; record: Fifteenth layout
# pass: the top built again from empty build folders, and a useful-skew trial): of 509 failing register endpoints
# whose capture clock came before their launch clock, 500 could not take a later clock, nearly all for their own
# hold slack of 10 to 20 ps at the fast corner against a buffer's 30 ps or more, and the worst slack stayed at
# -79.1 ps; the launch registers could not take an earlier one for the hold slack of the paths that they launch.
# The procedures stay here with that result, and are not part of the flow
# useful skew at the routed extraction: capture registers whose clock comes early lifted behind a buffer of their own
# the tree meets the plan's window on its estimates, but the routed branches move apart: on the fourteenth pass's
# final top the sample builder's stage3_dt_dy captured at 435.2 ps what stage2_core_select launched at 538.5 ps,
# and the dispatch words captured what the offer stage launched about 100 ps after them, while the sinks of both
# levels spread from 478.1 to 572.4 ps; each of those paths passes with the clocks together
# a failing register endpoint whose capture clock arrives before its launch clock may take a later clock when the
# paths that it launches have the setup slack to give, its data pins the hold slack (fast corner), and its clock the
# room before the latest sink of the tree; the registers of one clock net that may be lifted share one buffer beside
# them; a register is lifted by one buffer a pass, and only while it can give at least the largest delay that one
# buffer adds (min_gain), so a lift never takes more than the slack that it was allowed
# paths through a delay cell are left out, since the round swaps those cells for plain buffers afterwards
# failing setup path ends as plain data: endpoint, slack, launch pin and its arrival, and whether a delay cell lies on
# the path; read before any other timing query, since a query that updates the timing frees the path ends
proc failing_setup_ends {} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    set points [get_property $end points]
    set through_delay 0
    foreach point $points {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      if {[string match HB* [get_property [get_cells -of_objects $point_pin] ref_name]]} { set through_delay 1 }
    }
    set start [get_property [lindex $points 0] pin]
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] [get_full_name $start] \
      [get_property [lindex $points 0] arrival] $through_delay]
  }
  return $ends
}
proc register_out_slack {inst} {
  set slack INF
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set s [get_property $pin slack_max]
    if {$s ne "INF" && ($slack eq "INF" || $s < $slack)} { set slack $s }
  }
  return $slack
}
proc register_hold_slack {inst} {
  set slack INF
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} continue
    set s [get_property $pin slack_min]
    if {$s ne "INF" && ($slack eq "INF" || $s < $slack)} { set slack $s }
  }
  return $slack
}
proc lift_capture_clocks {margin reserve cell min_gain prefix passes} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set inserted [lift_capture_clocks_pass $margin $reserve $cell $min_gain ${prefix}_${pass}]
    incr total $inserted
    if {$inserted == 0} break
  }
  puts "lift_capture_clocks: $total buffers"
  return $total
}
proc lift_capture_clocks_pass {margin reserve cell min_gain prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the latest clock sink of the top's own registers, which a lift must not pass
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set wanted [dict create]
  set skipped_delay 0
  foreach end [failing_setup_ends] {
    lassign $end end_name slack start_name launch through_delay
    set pin [sta::find_pin $end_name]
    if {$pin eq "" || [get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {$through_delay} {
      incr skipped_delay
      continue
    }
    set clock_pin [lindex [get_pins -of_objects $inst -filter "is_register_clock==1"] 0]
    if {$clock_pin eq ""} continue
    set capture [get_property $clock_pin arrival_min_rise]
    if {$capture >= $launch} continue
    set name [get_full_name $inst]
    set need [expr {$margin - $slack}]
    if {![dict exists $wanted $name] || [dict get $wanted $name] < $need} { dict set wanted $name $need }
  }

  # registers that can give the lift, grouped by their clock net
  set groups [dict create]
  set refused 0
  dict for {name need} $wanted {
    set inst [get_cells $name]
    set out [register_out_slack $inst]
    set hold [register_hold_slack $inst]
    set clock_pin [lindex [get_pins -of_objects $inst -filter "is_register_clock==1"] 0]
    set room [expr {$latest - [get_property $clock_pin arrival_max_rise]}]
    set give [expr {min($room, ($out eq "INF" ? 1e9 : $out) - $reserve, ($hold eq "INF" ? 1e9 : $hold) - $reserve)}]
    if {$give < $min_gain} {
      puts [format "lift_capture_clocks: %s needs %.1f ps, gives %.1f (launch slack %s, hold %s, room %.1f)" \
        $name $need $give $out $hold $room]
      incr refused
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend groups [[$iterm getNet] getName] [list $clock_pin $need $give]
  }

  set inserted 0
  dict for {net items} $groups {
    set pins [lmap item $items {lindex $item 0}]
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set location [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
    insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
      -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $new_net setSigType CLOCK
    puts [format "lift_capture_clocks: %s, %d registers behind %s_%d, needs up to %.1f ps, gives at least %.1f ps" \
      $net [llength $pins] $prefix $inserted [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]] \
      [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]]
    incr inserted
  }
  puts "lift_capture_clocks: [dict size $wanted] registers with an early capture clock, $refused cannot give the lift,\
    $inserted buffers, $skipped_delay endpoints through a delay cell left to the swap"
  return $inserted
}

# launch registers whose clock comes late moved up one stage of the tree
# a failing path whose capture register cannot take a later clock may still pass when its launch register takes an
# earlier one: on the fourteenth pass's final top the sample builder's stage2_core_select, which launches into
# stage3_dt_dy, was clocked through a leaf of 92.7 ps, while stage3_dt_dy launches with 6 ps of setup slack on ideal
# clocks (placement) and cannot give any; its own data pins had 890 ps. A launch register moves from its leaf buffer's
# output to that buffer's input when the buffer is a plain buffer of the tree below a clock gate or of the ungated tree
# (never a gate or the trunk, so no register changes its gate), its data pins have the setup slack to lose, the
# paths that it launches the hold slack, and the buffer's input arrives no earlier than the earliest clock sink of
# the top's own registers. The move is made in the database, once, after every resizer command of the round, since
# the resizer stops on the next command after a change made outside its own commands (EST-0104)
proc register_in_slack {inst} {
  set slack INF
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} continue
    set s [get_property $pin slack_max]
    if {$s ne "INF" && ($slack eq "INF" || $s < $slack)} { set slack $s }
  }
  return $slack
}
proc register_out_hold {inst} {
  set slack INF
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set s [get_property $pin slack_min]
    if {$s ne "INF" && ($slack eq "INF" || $s < $slack)} { set slack $s }
  }
  return $slack
}
proc advance_launch_clocks {reserve} {
  set block [ord::get_db_block]
  set earliest 1e9
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  set launches [dict create]
  foreach end [failing_setup_ends] {
    lassign $end end_name slack start_name launch through_delay
    set start [sta::find_pin $start_name]
    if {$start eq "" || [get_property $start is_port]} continue
    if {$through_delay} continue
    set end_pin [sta::find_pin $end_name]
    if {$end_pin ne "" && ![get_property $end_pin is_port]} {
      set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock==1"] 0]
      if {$clock_pin ne "" && [get_property $clock_pin arrival_min_rise] >= $launch} continue
    }
    set inst [get_cells -of_objects $start]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set name [get_full_name $inst]
    set need [expr {-$slack}]
    if {![dict exists $launches $name] || [dict get $launches $name] < $need} { dict set launches $name $need }
  }
  set moves {}
  set refused 0
  dict for {name need} $launches {
    set inst [get_cells $name]
    set clock_pin [lindex [get_pins -of_objects $inst -filter "is_register_clock==1"] 0]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [string match clk_trunk* [$buffer getName]]} {
      incr refused
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    set upper_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set gain [expr {[get_property $clock_pin arrival_max_rise] - $upper_arrival}]
    set in [register_in_slack $inst]
    set hold [register_out_hold $inst]
    set give [expr {min(($in eq "INF" ? 1e9 : $in) - $reserve, ($hold eq "INF" ? 1e9 : $hold) - $reserve)}]
    if {$give < $gain || $upper_arrival < $earliest} {
      puts [format "advance_launch_clocks: %s needs %.1f ps, would gain %.1f, gives %.1f (data slack %s, launch hold %s), buffer input at %.1f ps" \
        $name $need $gain $give $in $hold $upper_arrival]
      incr refused
      continue
    }
    lappend moves [list $iterm $upper $name $gain $need [$buffer getName]]
  }
  # a buffer left without loads goes with its net
  set removed 0
  foreach move $moves {
    lassign $move iterm upper name gain need buffer
    set lower [$iterm getNet]
    $iterm disconnect
    $iterm connect $upper
    puts [format "advance_launch_clocks: %s from %s's output to its input, needs %.1f ps, gains about %.1f" $name $buffer $need $gain]
    set loads 0
    foreach other [$lower getITerms] { if {[$other isInputSignal]} { incr loads } }
    if {$loads == 0} {
      set inst [$block findInst $buffer]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $lower
      incr removed
    }
  }
  if {$removed} { puts "advance_launch_clocks: $removed buffers left without loads removed" }
  puts "advance_launch_clocks: [dict size $launches] launch registers with a late clock, [llength $moves] moved up a stage, $refused left"
  return [llength $moves]
}
