# trial of the useful-skew mends (flow/lisr_top/skew.tcl) on a routed top, from the repository root
# DB: the database; SPEF: its extraction (optional: placement estimates alone); LIFT: lift_capture_clocks's
# arguments; ADVANCE: advance_launch_clocks's reserve (optional). Reads the database and changes nothing on disk
source flow/scripts/repair.tcl
source flow/scripts/libraries.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set views build/lisr_bank/views
read_corner_libraries [list lisr_bank [dict create slow $views/lisr_bank_slow.lib fast $views/lisr_bank_fast.lib]]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source flow/lisr_top/layers.tcl
source flow/lisr_top/eco_estimates.tcl
if {[info exists ::env(SPEF)]} { foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) } }
set ::clock_tree_built 1
read_sdc constraints/lisr_top.func.sdc
set_propagated_clock [all_clocks]
proc summary {label} {
  set n 0
  set tns 0.0
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    incr n
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts [format "%s: %d failing endpoints, TNS %.1f ps" $label $n $tns]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
summary before
source flow/lisr_top/skew.tcl
remove_fillers
global_route -start_incremental
lift_capture_clocks {*}$::env(LIFT)
summary "after the lift"
if {[info exists ::env(ADVANCE)]} {
  advance_launch_clocks $::env(ADVANCE)
  summary "after the advance"
}
set latest 0.0
set earliest 1e9
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set a [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $a)}]
  set earliest [expr {min($earliest, $a)}]
}
puts [format "top sinks %.1f to %.1f ps" $earliest $latest]
report_checks -path_delay max -group_path_count 3 -format end
