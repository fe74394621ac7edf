# hold on the extraction of the repair round's route
# the repair round mends hold on its estimates, and on the eleventh pass it left the texel buffer's ticket
# registers at -22.9 ps for their setup slack, so the slew round mends what is left upstream of such endpoints
source [file dirname [info script]]/hold.tcl
unset_case_analysis [get_ports scan_en]
puts "hold before the round's hold mend"
report_worst_slack -min -digits 1
unset_dont_use $hold_cells
mend_hold_paths 5 6 HB2xp67_ASAP7_75t_R 70 {} 10.0
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# setup on the extraction of the repair round's route
# the repair round repairs setup before its hold steps, and those steps can put a delay cell where the setup paths
# run: on the thirteenth pass, repair_timing -hold put a 98.9 ps HB4xp67 (hold30158) at the output of the allocator's
# cycle[1], ahead of a fan-out buffer of 28 loads, and 405 of the 453 endpoints that failed setup at sign-off
# (-57.8 ps) ran through it; swapped for a BUFx2 on the final database, the worst of them read +27.4 ps, and one
# load behind it, the allocator's own[18], read -1.7 ps of hold, with 470 ps of setup slack. The other 48 ran in the
# sample builder (stage2_ds_dy, stage3_dt_dy, to -47.3 ps) and from a partition's res_data into the return crossbar.
# So setup is repaired here on the routed extraction, with 10 ps in hand for the new nets' routes, and the hold
# misses that it opens are mended at their loads, as above
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal -repair_tns 100
puts "setup after the round's setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
mend_hold_paths 5 6 HB2xp67_ASAP7_75t_R 70 {} 10.0
set_dont_use $hold_cells
repair_design -slew_margin 10 -cap_margin 10
mend_load_slew 320 5 BUFx4f_ASAP7_75t_L load_slew_t $reports/$routed_name.setup_load_slew.rpt
set_case_analysis 0 [get_ports scan_en]

# partitions' clock columns
# each column buffer of the trunk drives the clock pins of two partitions; on the thirteenth pass's routed top the
# columns reached them at 240.7 to 259.7 ps (SS), and flat timing read the clock sinks of both levels from 468.4 ps
# (u_bank0's lookup registers) to 572.3 ps (the top's w_error_count[0]), a skew of 103.9 ps against 100 ps. A column
# that arrives more than the tolerance before the latest takes the slowest threshold voltage of its cell that keeps it
# at or before the latest: the cells have one footprint, so no cell moves. On that database the first column went
# from SLVT to RVT (240.7 to 257.0 ps) and the second to LVT (245.3 to 251.4 ps), which puts those partitions' earliest
# registers after the top's earliest (477.5 ps); the partitions' interface paths had 45 ps of setup and 88 ps of
# hold at the least.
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
