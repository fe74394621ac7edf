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
