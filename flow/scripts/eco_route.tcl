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

# every signal net of unchanged cells keeps its wires, unless an earlier session of this stage failed on one
# where the router ripped up a kept net in a marker's window, it found no access point for that net's pin and
# stopped (DRT-1231 at a flop's scan input in the partition); the stage then starts again from its database with
# every signal net released, and only the clock nets keep their wires
set release [expr {[info exists ::env(ECO_RELEASE_SIGNALS)] && $::env(ECO_RELEASE_SIGNALS)}]
if {$release} {
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  puts "eco: wires of $released more signal nets destroyed"
}

# ten iterations at most, as in the first route; what is left is listed by the sign-off routing check
# the router leaves the kept wires alone in its first iterations
if {[catch {detailed_route -output_drc $reports/${report_name}_drc.rpt -droute_end_iter 10 -verbose 1} message]} {
  if {$release || ![string match *DRT-1231* $message]} { error $message }
  puts "eco: $message; routing again with every signal net released"
  exec env ECO_RELEASE_SIGNALS=1 ECO_ROUND=$round openroad -no_init -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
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
