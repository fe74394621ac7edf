# setup and hold repair of the top's repair round (flow/scripts/eco.tcl), on extracted parasitics

# setup over every failing endpoint
# on the fifth pass's routed top (-103.9 ps at 716 endpoints) a repair of all endpoints had not finished its first
# ten moves in 16 minutes, and the stage repaired no setup; on the eighth pass's trial top after its global route,
# with the calibrated placement estimates (-9.6 ps, TNS -48.0 ps, 15 endpoints), the same repair took 16 minutes
# to -5.0 ps at one endpoint
# no buffer removal: with the round's placement estimates (flow/lisr_top/eco_estimates.tcl), the first removal on the
# thirteenth pass's routed top stopped the round in the incremental global route's merge of the two nets (GRT-0703,
# no segment at the pin), since the routed nets have no global routes
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100

source [file dirname [info script]]/hold.tcl

# hold on the input paths at the registers, as in the clock-tree stage
# on the fifth pass this repair put HB4xp67 cells at the drivers of the long port wires, and the one on
# texret_data[244] took 318 ps of setup
# the failing loads of one net that lie together share one delay cell (mend_hold_paths): on the tenth pass's
# routed top, mend_hold put 1,255 cells at register pins on the input paths, one a pin, and the route of the
# round's changed nets detoured around them in the crowded middle of the spine (setup -32.3 ps on the round's
# estimates, -250.8 ps after its route)
unset_case_analysis [get_ports scan_en]
mend_hold_paths 10 6 HB2xp67_ASAP7_75t_R 70 [all_inputs -no_clocks] 10.0
set held [hold_nets [input_wire_nets $block]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
release_nets $held
set_case_analysis 0 [get_ports scan_en]
