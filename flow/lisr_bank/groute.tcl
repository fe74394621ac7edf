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
# the partition routes on M2 to M6, the clock from M4 up
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.rpt

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(BANK_DIR)/5_2_groute.guide
write_db $::env(BANK_DIR)/5_2_groute.odb
