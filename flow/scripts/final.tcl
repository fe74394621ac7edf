source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/parasitics.tcl

set dir $::env(DESIGN_DIR)
set design $::env(DESIGN_NAME)
read_db $dir/5_5_slew.odb
set block [ord::get_db_block]

# hand-off files
# written ahead of extraction, which drops the router's patches
if {$design eq "lisr_top"} {
  source [file dirname [info script]]/../lisr_top/abstract.tcl
  restore_partition_obstruction $block $::env(BANK_VIEWS)/lisr_bank.lef
}
write_db $dir/6_final.odb
write_def $dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $dir/6_final.v

# parasitics and timing at both corners
set extra {}
if {$design eq "lisr_top"} {
  set extra [list lisr_bank [dict create slow $::env(BANK_VIEWS)/lisr_bank_slow.lib fast $::env(BANK_VIEWS)/lisr_bank_fast.lib]]
}
read_corner_libraries $extra
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
load_extracted_parasitics $dir/6_final.spef
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
write_sdc $dir/6_final.sdc
report_stage
