# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# spine budgets
# one set serves all eight placements, each maximum from the corner bank's hop at SS and each minimum from the nearest bank's hop at FF
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -min 25 [get_ports rst]
set_input_delay {*}$outside -max 550 [get_ports rst]

# request
set_input_delay {*}$outside -min 25 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 550 [get_ports {req_valid req_data[*]}]

# w broadcast
# one more repeater stage than the request, for the branches to eight banks
set_input_delay {*}$outside -min 25 [get_ports {w_valid w_quad[*] w_half w_data[*]}]
set_input_delay {*}$outside -max 580 [get_ports {w_valid w_quad[*] w_half w_data[*]}]

# setup
set_input_delay {*}$outside -min 25 [get_ports {setup_valid setup_entry[*] setup_data[*]}]
set_input_delay {*}$outside -max 550 [get_ports {setup_valid setup_entry[*] setup_data[*]}]
set_output_delay {*}$outside -min -25 [get_ports setup_ready]
set_output_delay {*}$outside -max 480 [get_ports setup_ready]

# result and status
set_output_delay {*}$outside -min -25 [get_ports {res_valid res_data[*] err_parity err_tag}]
set_output_delay {*}$outside -max 480 [get_ports {res_valid res_data[*] err_parity err_tag}]

# scan
set_input_delay {*}$outside -min 25 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min -25 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[*]}]
