# hold misses mended by delay cells at load pins, for the paths from the given startpoints (every path when empty)
# a failing endpoint whose setup slack is under the reserve is mended farther up its worst hold path, at the
# latest load pin that has the reserve: the texel buffer's ticket registers take the port bit through an enable
# mux whose select carries the long path, so their D pins have a few tens of picoseconds of setup slack and
# the mux's data pin has over 300
# the chosen pins of one net within the given distance (um) of their centre share one delay cell at that centre:
# each texret_data bit reaches the same bit of the texel buffer's four entries a few um apart, and most input-path
# pins under the margin are those registers' data pins
proc mend_hold_paths {margin max_cells cell setup_reserve from distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set paths [expr {[llength $from] ? [list -from $from] : {}}]
  set inserted 0
  set shared 0
  set upstream 0
  set left 0
  for {set round 0} {$round < $max_cells} {incr round} {
    # the names first: a path end found before an insertion is not valid after it
    set names {}
    foreach end [find_timing_paths {*}$paths -path_delay min -slack_max [expr {$margin * 1.0}] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name $pin]
    }
    if {[llength $names] == 0} break

    # the pin to mend for each endpoint
    set chosen {}
    set left 0
    foreach name $names {
      set pin [sta::find_pin $name]
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup >= $setup_reserve} {
        lappend chosen $name
        continue
      }
      set loads {}
      set end [lindex [find_timing_paths {*}$paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
      foreach point [lrange [get_property $end points] 0 end-1] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} continue
        lappend loads [get_full_name $point_pin]
      }
      set found ""
      foreach load [lreverse $loads] {
        set slack [get_property [sta::find_pin $load] slack_max]
        if {$slack eq "INF" || $slack >= $setup_reserve} {
          set found $load
          break
        }
      }
      if {$found eq ""} {
        incr left
      } else {
        lappend chosen $found
        incr upstream
      }
    }

    # group by net, then one cell for the pins near the centre
    set groups [dict create]
    foreach name [lsort -unique $chosen] {
      set pin [sta::find_pin $name]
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
            -buffer_name hold_path_$inserted -net_name hold_path_net_$inserted
          incr inserted
        }
      }
      if {[llength $near]} {
        # without a name of its own the command crashes in naming the new cell
        insert_buffer -load_pins $near -buffer_cell $cell -location [list $cx $cy] \
          -buffer_name hold_path_$inserted -net_name hold_path_net_$inserted
        incr inserted
        if {[llength $near] > 1} { incr shared }
      }
    }
  }
  puts "mend_hold_paths: $inserted delay cells inserted, $shared of them shared by two or more pins, $upstream pins mended upstream of their endpoint, $left pins left for their setup slack"
}
