# clock window of both levels, read by the top's clock-tree and global-route stages
# every register and sram clock pin of the top, and each partition's registers from its clock pin plus the
# earliest and latest insertion delay of the routed partition behind it (flow/lisr_top/bank_views.tcl), must
# arrive within the given width and by the given end at the slow corner, on the parasitics of the session
# the verdict goes to the report, and the flow goes on either way, so that a miss reaches sign-off with its
# figures; make signoff fails on a report that does not read met
# the partitions' clock pins are found from the database, so the check reads no variable of the calling stage
proc check_clock_window {width end report} {
  source $::env(BANK_VIEWS)/lisr_bank.latency.tcl
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]/clk
    set arrival [get_property [get_pins $name] arrival_max_rise]
    lappend sinks [list "$name (earliest register)" [expr {$arrival + $bank_insertion_min}]]
    lappend sinks [list "$name (latest register)" [expr {$arrival + $bank_insertion_max}]]
    incr partitions
  }
  if {$partitions != 8} { error "clock window: $partitions partitions found, not 8" }
  foreach sink $sinks {
    if {![string is double -strict [lindex $sink 1]]} { error "clock window: no arrival at [lindex $sink 0]" }
  }
  set sinks [lsort -real -index 1 $sinks]
  lassign [lindex $sinks 0] first_name first
  lassign [lindex $sinks end] last_name last
  set lines [list [format "clock window: %d sinks from %.1f ps (%s) to %.1f ps (%s), %.1f ps wide" \
    [llength $sinks] $first $first_name $last $last_name [expr {$last - $first}]]]
  if {$last - $first > $width || $last > $end} {
    lappend lines [format "clock window: missed, %.1f to %.1f ps leaves the window of %.0f ps ending by %.0f ps" \
      $first $last $width $end]
  } else {
    lappend lines [format "clock window: met, window of %.0f ps ending by %.0f ps" $width $end]
  }
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
