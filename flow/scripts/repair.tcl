# setup in functional mode, then hold with scan_en free, so that the shift paths are repaired too
proc repair_setup_hold {setup_margin hold_margin buffer_percent} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
  set_case_analysis 0 [get_ports scan_en]
}

# repair on global-route parasitics, then route the changed nets again
# the kit has no antenna rules, so the antenna check only reports
proc repair_global_route {reports} {
  estimate_parasitics -global_routing
  repair_design
  repair_setup_hold 5 10 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  check_placement -verbose
  check_antennas -report_file $reports/groute_antennas.rpt
}

# slack, area and electrical summary of a stage
proc report_stage {} {
  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
