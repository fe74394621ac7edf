# slew at the load pins of extracted nets, which repair_design leaves
# on nets of 20 to 40 loads whose drivers switch in about 120 ps, the wire's resistance takes the slew at the
# far loads over the 320 ps limit, while repair_design, which judges the driver's pin, changes nothing
# each such net's loads are split in two halves along the longer side of their bounding box, and the half whose
# centre lies farther from the driver gets a buffer of its own; the nearer half stays on the driver; a net of one
# load gives that load a buffer; the buffer stands at the far half's centre when the half spreads wider than its
# distance from the driver, else half way to it, so that a long wire is cut in two
# the threshold lies margin percent under the limit, since the new nets' wires are known only after their route

# the pins over the threshold are read from the timer's report at the session's corners, kept in the file report;
# a line that is neither a heading nor a violation stops the stage
proc mend_load_slew {limit margin cell prefix report} {
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set_max_transition $threshold [current_design]
  report_check_types -max_slew -violators -no_line_splits -max_count 1000000 > $report
  set_max_transition $limit [current_design]
  set source [open $report]
  set lines [split [read $source] "\n"]
  close $source

  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
      continue
    }
    error "mend_load_slew: unread line in the slew report: $line"
  }

  # nets of the pins, each once
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set skipped 0
  foreach name [lsort -unique $pins] {
    if {[string first / $name] < 0} {
      # a port: its buffer is the placement stage's
      puts "mend_load_slew: port $name left to the port buffers"
      incr skipped
      continue
    }
    set pin [sta::find_pin $name]
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
  }

  set inserted 0
  dict for {net_name _} $nets {
    set net [get_nets $net_name]
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    set db_net [sta::sta_to_db_net $net]
    if {$driver eq "" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" || [llength $loads] < 1} {
      puts "mend_load_slew: $net_name left (driver [expr {$driver eq {} ? {none} : [get_full_name $driver]}], [llength $loads] loads)"
      incr skipped
      continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
    if {[$master isBlock]} {
      puts "mend_load_slew: $net_name left (driven by a partition)"
      incr skipped
      continue
    }
    # locations in microns
    set points {}
    foreach pin [list $driver {*}$loads] {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set origin [lindex $points 0]
    set load_points [lrange $points 1 end]
    set xs [lmap p $load_points {lindex $p 0}]
    set ys [lmap p $load_points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -real -indices [lmap p $load_points {lindex $p $axis}]]
    if {[llength $order] == 1} {
      set groups [list $order]
    } else {
      set half [expr {[llength $order] / 2}]
      set groups [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
    }
    # the farther half
    set best -1
    set best_distance -1
    set best_centre {}
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      foreach index $group {
        set cx [expr {$cx + [lindex $load_points $index 0]}]
        set cy [expr {$cy + [lindex $load_points $index 1]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set distance [expr {abs($cx - [lindex $origin 0]) + abs($cy - [lindex $origin 1])}]
      if {$distance > $best_distance} {
        set best_distance $distance
        set best $group
        set best_centre [list $cx $cy]
      }
    }
    set moved [lmap index $best {lindex $loads $index}]
    set gxs [lmap index $best {lindex $load_points $index 0}]
    set gys [lmap index $best {lindex $load_points $index 1}]
    set spread [expr {[tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] + [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys]}]
    if {$spread < $best_distance} {
      set best_centre [list [expr {([lindex $best_centre 0] + [lindex $origin 0]) / 2.0}] [expr {([lindex $best_centre 1] + [lindex $origin 1]) / 2.0}]]
    }
    insert_buffer -load_pins $moved -buffer_cell $cell -location $best_centre \
      -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    puts [format "mend_load_slew: %s, %d loads, %d moved to %s_%d at (%.1f, %.1f), their centre %.1f um from the driver, spread %.1f um" \
      $net_name [llength $loads] [llength $moved] $prefix $inserted {*}$best_centre $best_distance $spread]
    incr inserted
  }
  puts "mend_load_slew: [llength [lsort -unique $pins]] pins over [format %.1f $threshold] ps on [dict size $nets] nets, $inserted buffers inserted, $skipped left"
  return $inserted
}
