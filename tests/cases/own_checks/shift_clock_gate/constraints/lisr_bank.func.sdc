# clk
create_clock -name clk -period 1176 [get_ports clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 300 [get_ports {enable data scan_en scan_in}]
set_output_delay {*}$outside 300 [get_ports scan_out]
