# setup and hold repair of the top's repair round (flow/scripts/eco.tcl), on extracted parasitics

# setup over every failing endpoint
# the calibrated placement estimates (flow/lisr_top/eco_estimates.tcl) keep this repair to minutes, while without
# them it makes no progress on hundreds of failing endpoints
# no buffer removal, since a removal stops the round in the incremental global route's merge of the two nets
# (GRT-0703, no segment at the pin): the routed nets have no global routes
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100

source [file dirname [info script]]/hold.tcl

# hold on the input paths at the registers, as in the clock-tree stage
# the delay cells go at the registers, since at the drivers of the long port wires they cost hundreds of
# picoseconds of setup
# the failing loads of one net that lie together share one delay cell (mend_hold_paths), since a cell at each pin
# crowds the middle of the spine, and the changed nets' route then detours around the cells
unset_case_analysis [get_ports scan_en]
mend_hold_paths 10 6 HB2xp67_ASAP7_75t_R 70 [all_inputs -no_clocks] 10.0
set held [hold_nets [input_wire_nets $block]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
release_nets $held
set_case_analysis 0 [get_ports scan_en]
