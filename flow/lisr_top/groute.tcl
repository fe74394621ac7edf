source [file dirname [info script]]/../scripts/repair.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/checks.tcl

read_db $::env(TOP_DIR)/5_1_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(BANK_VIEWS)
read_corner_libraries [list lisr_bank [dict create slow $views/lisr_bank_slow.lib fast $views/lisr_bank_fast.lib]]
set ::clock_tree_built 1
read_sdc constraints/lisr_top.func.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(TOP_DIR)/reports
file mkdir $reports

# global route
source [file dirname [info script]]/layers.tcl
pin_access
file delete $reports/congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# overflow in the spine and elsewhere
lassign [spine_box $block] - spine_bottom - spine_top
set overflow [dict create spine 0 elsewhere 0]
set congested [dict create spine 0 elsewhere 0]
# the router writes the report only when congestion remains
if {[file exists $reports/congestion.rpt]} {
  set report [open $reports/congestion.rpt]
  foreach {- amount y1 y2} [regexp -all -inline {overflow:(\d+)\s+bbox = \([\d.]+, ([\d.]+)\) - \([\d.]+, ([\d.]+)\)} [read $report]] {
    set place [expr {($y1 + $y2) / 2 >= $spine_bottom && ($y1 + $y2) / 2 <= $spine_top ? "spine" : "elsewhere"}]
    dict incr overflow $place $amount
    dict incr congested $place
  }
  close $report
} else {
  puts "no congestion report: the router left no congestion"
}
dict for {place amount} $overflow {
  puts "overflow $place: $amount in [dict get $congested $place] gcells"
}

# congestion map of the spine
set ::env(QT_QPA_PLATFORM) offscreen
set heat_map "Routing Congestion"
set picture_area [spine_box $block]
set picture [file normalize $reports/spine_congestion.png]
gui::show "source [file dirname [info script]]/picture.tcl" false

# repair
# slew and capacitance only, since setup repair on these parasitics gains a few picoseconds an hour; setup and
# hold are repaired in the repair stage on extracted parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.rpt

# reports
estimate_parasitics -global_routing
report_stage

# clock window on the global route's parasitics
# the clock-tree stage's placement estimates put the latest gated branches tens of picoseconds earlier than the
# routed tree, while these parasitics come within about 10 ps of it, so the tree is judged again here against the
# requirements' own limits (Targets: insertion at most 595 ps, skew 100 ps)
source [file dirname [info script]]/window.tcl
check_clock_window 100.0 595.0 $reports/clock_window.groute.rpt

write_guides $::env(TOP_DIR)/5_2_groute.guide
write_db $::env(TOP_DIR)/5_2_groute.odb
