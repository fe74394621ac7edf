# detailed route of the repair stage's changed nets
# in a session of its own: routed in the repair session, the partition stopped at a flop's scan input without an
# access point (DRT-1231), which the router finds from a fresh read of the same database
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/parasitics.tcl

set dir $::env(DESIGN_DIR)
set design $::env(DESIGN_NAME)
# the repair round's route (5_4_eco) or the slew round's (5_5_slew), as in flow/scripts/eco.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "repair"}]
if {$round eq "repair"} {
  set input 5_4_1_eco_groute
  set output 5_4_eco
  set report_name eco
} elseif {$round eq "slew"} {
  set input 5_5_1_slew_groute
  set output 5_5_slew
  set report_name slew
} else {
  error "eco_route: unknown round $round"
}
# a round that changed nothing left its input as it was
if {[file exists $dir/$input.unchanged]} {
  puts "eco: no cell changed in the round; [string trim [exec cat $dir/$input.unchanged]] kept as routed"
  file copy -force $dir/$input.odb $dir/$output.odb
  exit
}
read_db $dir/$input.odb
read_guides $dir/$input.guide
set block [ord::get_db_block]
set reports $dir/reports
source [file dirname [info script]]/../$design/layers.tcl

# wires of every net on the cells of the given pins, clock nets and supplies left alone; a pin is named as the router
# names it, with its brackets escaped or not
proc release_pin_cells {block pins} {
  set released 0
  foreach pin $pins {
    set cell [file dirname $pin]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $cell]] }
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell]] }
    if {$inst eq "NULL"} { error "eco: no cell $cell for the pin $pin" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# every signal net of unchanged cells keeps its wires, unless an earlier session of this stage failed on one
# where the router rips up a kept net in a marker's window, it can find no access point for that net's pin and
# stop (DRT-1231); the stage then starts again from its database with the wires of every net on that pin's cell
# released, up to three cells, and only after that with every signal net released and the clock nets kept, since
# the full release routes the whole top again (about 1.5 hours)
set release [expr {[info exists ::env(ECO_RELEASE_SIGNALS)] && $::env(ECO_RELEASE_SIGNALS)}]
set release_pins [expr {[info exists ::env(ECO_RELEASE_PINS)] ? $::env(ECO_RELEASE_PINS) : {}}]
if {$release} {
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  puts "eco: wires of $released more signal nets destroyed"
} elseif {[llength $release_pins]} {
  puts "eco: [release_pin_cells $block $release_pins] nets released at the cells of [join $release_pins {, }]"
}

# ten iterations at most, as in the first route; what is left is listed by the sign-off routing check
# the router leaves the kept wires alone in its first iterations
if {[catch {detailed_route -output_drc $reports/${report_name}_drc.rpt -droute_end_iter 10 -verbose 1} message]} {
  if {$release || ![string match *DRT-1231* $message]} { error $message }
  # the caught message is the bare id; the pin stands in the router's line of the stage's log, which make writes
  # to logs/<output>.log
  set log $dir/logs/$output.log
  set pin {}
  if {[file exists $log]} {
    set handle [open $log]
    foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] { set pin $name }
    close $handle
  }
  if {$pin eq ""} { error "eco: $message, and no pin of it in $log" }
  if {[llength $release_pins] < 3} {
    puts "eco: $message; routing again with the nets of that pin's cell released"
    exec env ECO_RELEASE_PINS=[concat $release_pins [list $pin]] ECO_ROUND=$round \
      openroad -no_init -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
  } else {
    puts "eco: $message; routing again with every signal net released"
    exec env ECO_RELEASE_SIGNALS=1 ECO_ROUND=$round openroad -no_init -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_antennas -report_file $reports/${report_name}_antennas.rpt
# written ahead of extraction, which drops the router's patches
write_db $dir/$output.odb

# reports on the new wiring
set extra {}
if {$design eq "lisr_top"} {
  set extra [list lisr_bank [dict create slow $::env(BANK_VIEWS)/lisr_bank_slow.lib fast $::env(BANK_VIEWS)/lisr_bank_fast.lib]]
}
read_corner_libraries $extra
define_process_corner -ext_model_index 0 X
load_extracted_parasitics $reports/$output.rerouted.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
puts "after repair"
report_stage
unset_case_analysis [get_ports scan_en]
puts "hold with scan_en free"
report_worst_slack -min -digits 1
