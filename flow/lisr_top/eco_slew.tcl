# setup on the extraction of the repair round's route
# the repair round repairs setup with its changed nets on estimates, which read tens of picoseconds better than
# their route, so the slew round repairs setup again on that route's extraction,
# as the repair round does (flow/lisr_top/eco_repair.tcl). Its own changes are legalised alone and routed without
# the first route's derating (flow/lisr_top/eco_estimates.tcl)
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
puts "setup after the round's setup repair"
report_worst_slack -max -digits 1

# hold on the extraction of the repair round's route
# the repair round mends hold on its estimates, and it can leave endpoints without the setup slack for a delay
# cell (the texel buffer's ticket registers), so the slew round mends what is left upstream of such endpoints
source [file dirname [info script]]/hold.tcl
unset_case_analysis [get_ports scan_en]
puts "hold before the round's hold mend"
report_worst_slack -min -digits 1
unset_dont_use $hold_cells
mend_hold_paths 5 6 HB2xp67_ASAP7_75t_R 70 {} 10.0
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# delay cells on failing setup paths
# the repair round's hold step can put a delay cell where the setup paths run, such as a 100 ps HB4xp67 at the
# output of the allocator's cycle[1] ahead of a fan-out buffer of 28 loads. Every delay cell on a failing setup
# path becomes a BUFx2 (SLVT), and each register pin whose hold slack falls under 5 ps by the swap gets a delay cell
# of its own (trial_hold_N).
# The edits are made in the database, since the resizer stops on the next command after a swap made outside its own
# commands (EST-0104, inconsistent parasitics state), and insert_buffer is one. The slack report after the swap is
# taken with scan_en free
set swapped {}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[string match HB* [get_property $inst ref_name]]} { lappend swapped [get_full_name $inst] }
  }
}
set swapped [lsort -unique $swapped]
unset_case_analysis [get_ports scan_en]
set before_hold {}
foreach end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100000 -endpoint_path_count 1 -corner fast] {
  lappend before_hold [get_full_name [get_property $end endpoint]]
}
foreach name $swapped {
  set inst [$block findInst $name]
  puts "setup delay cells: $name [[$inst getMaster] getName] -> BUFx2_ASAP7_75t_SL"
  $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
}
report_worst_slack -max -digits 1
set mend {}
foreach end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100000 -endpoint_path_count 1 -corner fast] {
  set name [get_full_name [get_property $end endpoint]]
  if {[lsearch -exact $before_hold $name] >= 0 || [get_property [get_property $end endpoint] is_port]} continue
  lappend mend [list $name [get_property $end slack]]
}
set n 0
foreach item $mend {
  lassign $item name slack
  set setup [get_property [sta::find_pin $name] slack_max]
  puts "setup delay cells: hold [format %.1f $slack] ps at $name, setup [format %.1f $setup] ps"
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  set load [$iterm getInst]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R] trial_hold_$n]
  set cellnet [odb::dbNet_create $block trial_hold_net_$n]
  $iterm disconnect
  $iterm connect $cellnet
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $cellnet
  $cell setLocation {*}[$load getLocation]
  $cell setPlacementStatus PLACED
  incr n
}
set_case_analysis 0 [get_ports scan_en]
global_connect
report_worst_slack -max -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
# partitions' clock columns
# each column buffer of the trunk drives the clock pins of two partitions, and the routed columns reach them up
# to 20 ps apart, which puts the earliest partition registers ahead of the top's earliest. A column that arrives
# more than the tolerance before the latest takes the slowest threshold voltage of its cell that keeps it at or
# before the latest: the cells have one footprint, so no cell moves.
# The swap is made last, in the database: the resizer stops on a swap made outside its own commands (EST-0104)
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend pins [get_pins [$inst getName]/clk]
  }
  return $pins
}
proc balance_partition_columns {tolerance} {
  set block [ord::get_db_block]
  set pins [partition_clock_pins]
  if {[llength $pins] == 0} { error "clock columns: no partition clock pins" }
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set drivers [dict create]
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { error "clock columns: [get_full_name $pin] has no single driver" }
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
  }
  dict for {name loads} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set early [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
    puts [format "clock columns: %s (%s) at %.1f ps, the latest column at %.1f ps" $name $master $early $latest]
    if {$latest - $early <= $tolerance} continue
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} { error "clock columns: $name is a $master" }
    set chosen $master
    foreach candidate [list ${base}L ${base}R] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]] <= $latest} { set chosen $candidate }
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    puts [format "clock columns: %s %s -> %s, partition clock pins at %s ps" $name $master $chosen \
      [join [lmap pin $loads {format %.1f [get_property $pin arrival_max_rise]}] { }]]
  }
}
balance_partition_columns 10.0
