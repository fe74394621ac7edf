# setup and hold repair of the top's repair round (flow/scripts/eco.tcl), on extracted parasitics

# setup over every failing endpoint
# on the fifth pass's routed top (-103.9 ps at 716 endpoints) a repair of all endpoints had not finished its first
# ten moves in 16 minutes, and the stage repaired no setup; on the eighth pass's trial top after its global route,
# with the calibrated placement estimates (-9.6 ps, TNS -48.0 ps, 15 endpoints), the same repair took 16 minutes
# to -5.0 ps at one endpoint
repair_timing -setup -setup_margin 5 -skip_pin_swap -repair_tns 100

# hold misses on the paths from the given startpoints, mended at the registers as mend_hold does, but the failing
# loads of one net within the given distance (um) of their centre share one delay cell at that centre, which drives
# only them over a few um; a load farther off gets a cell of its own at its pin. Each texret_data bit reaches the
# same bit of the texel buffer's four entries, a few um apart, and 513 of the 583 input-path pins that the tenth
# pass's routed top had under the margin were those registers' data pins
proc mend_hold_shared {margin max_cells cell setup_reserve from distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set shared 0
  set left 0
  for {set round 0} {$round < $max_cells} {incr round} {
    # the names first: a path end found before an insertion is not valid after it
    set names {}
    foreach end [find_timing_paths -from $from -path_delay min -slack_max [expr {$margin * 1.0}] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name $pin]
    }
    if {[llength $names] == 0} break
    set groups [dict create]
    set left 0
    foreach name $names {
      set pin [sta::find_pin $name]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_reserve} {
        incr left
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      dict lappend groups [[$iterm getNet] getName] [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    dict for {net loads} $groups {
      set sx 0.0
      set sy 0.0
      foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set cx [expr {$sx / [llength $loads]}]
      set cy [expr {$sy / [llength $loads]}]
      set near {}
      foreach load $loads {
        lassign $load pin x y
        if {abs($x - $cx) + abs($y - $cy) <= $distance} {
          lappend near $pin
        } else {
          insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] \
            -buffer_name hold_share_$inserted -net_name hold_share_net_$inserted
          incr inserted
        }
      }
      if {[llength $near]} {
        # without a name of its own the command crashes in naming the new cell
        insert_buffer -load_pins $near -buffer_cell $cell -location [list $cx $cy] \
          -buffer_name hold_share_$inserted -net_name hold_share_net_$inserted
        incr inserted
        if {[llength $near] > 1} { incr shared }
      }
    }
  }
  puts "mend_hold_shared: $inserted delay cells inserted, $shared of them shared by two or more pins, $left pins left for their setup slack"
}

# hold on the input paths at the registers, as in the clock-tree stage
# on the fifth pass this repair put HB4xp67 cells at the drivers of the long port wires, and the one on
# texret_data[244] took 318 ps of setup
# the failing loads of one net that lie together share one delay cell (mend_hold_shared, above): on the tenth
# pass's routed top, mend_hold put 1,255 cells at register pins on the input paths, one a pin, and the route of
# the round's changed nets detoured around them in the crowded middle of the spine (setup -32.3 ps on the round's
# estimates, -250.8 ps after its route)
unset_case_analysis [get_ports scan_en]
mend_hold_shared 10 6 HB2xp67_ASAP7_75t_R 70 [all_inputs -no_clocks] 10.0
set held [hold_nets [input_wire_nets $block]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
release_nets $held
set_case_analysis 0 [get_ports scan_en]
