# timing repair on the routed database
# the misses left after the global route are repaired on extracted parasitics, and only the nets of changed cells
# are routed again; every other net keeps its wires, clock nets among them, since a full reroute moves the top's
# clock arrivals by tens of picoseconds
# two rounds: the repair round (ECO_ROUND=repair, from 5_3_route) repairs slew, setup and hold; the slew round
# (ECO_ROUND=slew, from the repair round's 5_4_eco) repairs slew and capacitance again on the extraction of the
# repair round's route, since the nets that the repair round routed again were repaired on estimates and can
# exceed the 320 ps slew limit once routed
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/fill.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/load_slew.tcl

set dir $::env(DESIGN_DIR)
set design $::env(DESIGN_NAME)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "repair"}]
if {$round eq "repair"} {
  set input 5_3_route
  set output 5_4_1_eco_groute
  set routed_name 5_4_eco
} elseif {$round eq "slew"} {
  set input 5_4_eco
  set output 5_5_1_slew_groute
  set routed_name 5_5_slew
} else {
  error "eco: unknown round $round"
}
file delete $dir/$output.unchanged
read_db $dir/$input.odb
set block [ord::get_db_block]
set reports $dir/reports

set extra {}
if {$design eq "lisr_top"} {
  set extra [list lisr_bank [dict create slow $::env(BANK_VIEWS)/lisr_bank_slow.lib fast $::env(BANK_VIEWS)/lisr_bank_fast.lib]]
}
read_corner_libraries $extra
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# hold repair may use the kit's delay cells, which the platform's *xp* pattern bars; repair_timing left -24.1 ps
# at the srams' data pins (RSZ-0064) with them too, and the pins that it leaves get a chain of HB2xp67 cells
# (36 ps each at the fast corner) from mend_hold
# they are allowed only around the hold steps, because repair_design otherwise puts HB1xp67 on long wires,
# where one can take over 400 ps once routed
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
source [file dirname [info script]]/../$design/layers.tcl

# estimates for the round's new nets
# a net that the round adds or splits has no extracted parasitics: with no estimates in the session, the timer gave
# it the wire load model (EST-0027), so repair_design sees no wire behind a buffer that it adds. A level with a
# file of placement estimates estimates every net from placement first: the extraction read after it replaces
# the estimate of every routed net, and the resizer estimates again each net that it changes. Only the top has
# such a file, so the partition's rounds time their new nets on the wire load model
set level_estimates [file dirname [info script]]/../$design/eco_estimates.tcl
if {[file exists $level_estimates]} {
  source $level_estimates
}

# extracted parasitics, then the constraints, whose port budgets count from the routed clock arrivals
# extracted in a session of its own, which leaves the wires in memory as routed
set routed_spef $reports/$routed_name.routed.spef
exec env EXTRACT_DB=$dir/$input.odb EXTRACT_SPEF=$routed_spef \
  openroad -no_init -no_splash -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells and connections as routed
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
  }
  return $state
}
set before [cell_state $block]

# repair
remove_fillers
global_route -start_incremental
if {$round eq "slew"} {
  unset_case_analysis [get_ports scan_en]
  puts "slew and capacitance before the round"
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin 10 -cap_margin 10
  # the kit's Liberty limit of 320 ps at every corner, with 5% to spare
  mend_load_slew 320 5 BUFx4f_ASAP7_75t_L load_slew_s $reports/$routed_name.load_slew.rpt
  set_case_analysis 0 [get_ports scan_en]
  set level_round [file dirname [info script]]/../$design/eco_slew.tcl
  if {[file exists $level_round]} { source $level_round }
} else {
# slew on the extracted wires: after the partition's first repair, the sign-off slew check found 74 pins over
# 320 ps at the slow corner (up to 344 ps, in the register file), which the global route's estimates had not
# shown; the margin keeps the new wiring of the changed nets below the limit
# the scan enable is free here: repaired with the enable held, its tree left the clock gates' SE pins at 327 ps
# in sign-off (fast corner)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# setup and hold as each level needs them (flow/lisr_bank/eco_repair.tcl, flow/lisr_top/eco_repair.tcl)
unset_dont_use $hold_cells
source [file dirname [info script]]/../$design/eco_repair.tcl
unset_case_analysis [get_ports scan_en]
mend_hold 10 6 HB2xp67_ASAP7_75t_R 50
# the srams' data pins get a wider margin, for the estimates of the changed nets, which read them up to 25 ps
# better than their route; the same margin on every endpoint would cost thousands of cells
mend_hold 25 6 HB2xp67_ASAP7_75t_R 50 {*/u_macro/*}
# scan inputs of the flops, which sign-off reads a few picoseconds under the stage's figure
mend_hold 12 6 HB2xp67_ASAP7_75t_R 50 {*/SI}
set_case_analysis 0 [get_ports scan_en]
# paths from the scan input ports: the shift constraints give them no hold budget (0 ps at the clock's mean
# arrival, against 25 ps in functional mode), and this flow cannot time shift mode itself, since a clock gate
# whose SE is held at 1 passes no edge in its timer; so they are mended here, with the enable free, to 25 ps more
# than the other endpoints
unset_case_analysis [get_ports scan_en]
mend_hold 35 6 HB2xp67_ASAP7_75t_R 50 * [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# slew again after the hold repairs, whose buffers on the scan enable's tree left 36 SE pins at up to 332 ps in
# the partition's sign-off run, and 331 ps on the flow's own extraction of the same database
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
mend_load_slew 320 5 BUFx4f_ASAP7_75t_L load_slew_r $reports/$routed_name.load_slew.rpt
set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose
puts "after repair, on the routed parasitics and estimates for the changed nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set after [cell_state $block]
set changed 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr changed }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { incr changed }
}
puts "eco: $changed cells added, removed, moved, resized or reconnected"

# with nothing changed, the route stage copies the input database as its output
if {$changed == 0} {
  file copy -force $dir/$input.odb $dir/$output.odb
  set marker [open $dir/$output.unchanged w]
  puts $marker $input
  close $marker
  exit
}

# nets of changed cells
# a net loses its wires when a pin on it was added, removed, moved or resized
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach net [lindex $state 3] { dict set touched $net 1 }
  if {[dict exists $before $name]} {
    foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
  }
}
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  foreach net [lindex $state 3] { dict set touched $net 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
write_guides $dir/$output.guide

filler_placement [filler_masters]
check_placement -verbose
check_supply $block
write_db $dir/$output.odb
