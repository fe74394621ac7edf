source [file dirname [info script]]/../scripts/repair.tcl
source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/checks.tcl

read_db $::env(BANK_DIR)/5_1_cts.odb
set block [ord::get_db_block]
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/lisr_bank.func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(BANK_DIR)/reports
file mkdir $reports

# global route
source [file dirname [info script]]/layers.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

# repair
repair_global_route $reports

# reports
estimate_parasitics -global_routing
report_stage

# insertion delay for the top's clock trunk
# the mean, and the earliest and latest register or sram clock pin, at the slow corner
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set latency [open $::env(BANK_DIR)/5_2_groute.latency.tcl w]
puts $latency [format "set bank_insertion %.1f" [mean_clock_arrival clk slow]]
puts $latency [format "set bank_insertion_min %.1f" [lindex $arrivals 0]]
puts $latency [format "set bank_insertion_max %.1f" [lindex $arrivals end]]
close $latency

write_guides $::env(BANK_DIR)/5_2_groute.guide
write_db $::env(BANK_DIR)/5_2_groute.odb
