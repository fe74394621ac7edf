# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has only a typical view, so it takes 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# issue ports
set_input_delay {*}$core -min 0 [get_ports {issue*_valid issue*_data[*]}]
set_input_delay {*}$core -max 530 [get_ports {issue*_valid issue*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {issue*_ready}]
set_output_delay {*}$core -max 530 [get_ports {issue*_ready}]

# register-file write ports
set_output_delay {*}$core -min 0 [get_ports {rfwrite*_valid rfwrite*_data[*]}]
set_output_delay {*}$core -max 470 [get_ports {rfwrite*_valid rfwrite*_data[*]}]

# texture request and return
set_output_delay {*}$core -min 0 [get_ports {texreq_valid texreq_data[*] texret_ready}]
set_output_delay {*}$core -max 640 [get_ports {texreq_valid texreq_data[*] texret_ready}]
set_input_delay {*}$core -min 0 [get_ports {texret_valid texret_data[*]}]
set_input_delay {*}$core -max 640 [get_ports {texret_valid texret_data[*]}]

# setup write
set_input_delay {*}$core -min 0 [get_ports {setup_valid setup_slot[*] setup_data[*]}]
set_input_delay {*}$core -max 590 [get_ports {setup_valid setup_slot[*] setup_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {setup_ready}]
set_output_delay {*}$core -max 590 [get_ports {setup_ready}]

# ring ports, 40% of the ring period
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# chain 36 runs on ring_clk, the others on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -max 470 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[36]}]
set_input_delay {*}$ring -max 470 [get_ports {scan_in[36]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[36]}]
set_output_delay {*}$ring -max 470 [get_ports {scan_out[36]}]

# core reset
# rst_n is asynchronous and passes a two-stage synchronizer, so it is bounded by one core period and has no hold check
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring and core crossings
# ring_clk and clk are asynchronous, and every crossing is a synchronized request or acknowledge or a word
# held until its acknowledge, so each direction is bounded by one core period and has no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
