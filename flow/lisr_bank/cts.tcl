source [file dirname [info script]]/../scripts/repair.tcl
source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/checks.tcl
source [file dirname [info script]]/../scripts/clock.tcl

read_db $::env(BANK_DIR)/4_place.odb
set block [ord::get_db_block]
read_corner_libraries
read_sdc constraints/lisr_bank.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock wires on M5 and above
# the platform's clock wire estimate (51 ohm/um) is that of the lowest layers; the tree is routed on M5 and M6
set_wire_rc -clock -layer M5

# clock tree
# LVT buffers, like the flops; clusters of 20 sinks keep the leaf slew under 60 ps at the typical corner
# with two corners loaded the builder finds no layout for its dummy loads (CTS-0118), so it places none
# 82 clock gates stand between the root and most flops, and the builder balances latency across them
# the srams stay on the root with the clock gates, which puts their clock pins within 50 ps of the flops' median
# (hung on a register leaf after the tree instead, they came 100 ps after the latest flop)
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# port budgets follow the tree: the constraints are read again with the clock propagated
set ::clock_tree_built 1
read_sdc constraints/lisr_bank.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# gated branches
# the builder left them 73 ps apart at the slow corner (262 to 335 ps), against the 100 ps of skew across both levels
balance_clock_branches clk 8 BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L
estimate_parasitics -placement
report_clock_latency -clock clk

# repair
estimate_parasitics -placement
repair_setup_hold 10 12 30
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply $block

# reports
estimate_parasitics -placement
report_stage

write_db $::env(BANK_DIR)/5_1_cts.odb
