source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/scan.tcl
source [file dirname [info script]]/../scripts/checks.tcl
source [file dirname [info script]]/../scripts/vt.tcl

read_db $::env(BANK_DIR)/3_pdn.odb
set block [ord::get_db_block]
read_slow_libraries
read_sdc constraints/lisr_bank.func.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# constraint checks
check_unconstrained

# scan swap
scan_swap $block scan_en

# global placement
# at 0.66 without routability, repair and the tree packed the middle of the partition to 80 to 86% and the global
# route then took nets on detours of up to 190 routing cells around it
global_placement -timing_driven -routability_driven -density 0.6
write_db $::env(BANK_DIR)/4_1_global_place.odb

# scan stitch
scan_stitch $block 4 scan_in scan_out

# port buffers
# every port that switches gets a buffer of its own, placed at its pin; the clock is left to the tree
# buffer_ports passes over an input under case analysis, so scan_en is freed for it
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set_case_analysis 0 [get_ports scan_en]

# repair
# case analysis holds scan_en, and repair would leave its 5,400 loads unbuffered, so it is freed for this step only
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros $block
check_supply $block
check_unconstrained

# threshold-voltage recovery
estimate_parasitics -placement
puts "slvt cells swapped to lvt: [recover_slvt 200]"

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# threshold-voltage mix
report_flavours $block

write_db $::env(BANK_DIR)/4_place.odb
