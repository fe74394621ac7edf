# clk
create_clock -name clk -period 10000 [get_ports clk]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 1000 [get_ports {enable data scan_en scan_in}]
set_output_delay {*}$outside 1000 [get_ports scan_out]
