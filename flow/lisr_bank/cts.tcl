source [file dirname [info script]]/../scripts/repair.tcl
source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/checks.tcl
source [file dirname [info script]]/../scripts/clock.tcl

read_db $::env(BANK_DIR)/4_place.odb
set block [ord::get_db_block]

# clock gates in SLVT
# synthesis maps every gate to the RVT ICGx1; in SLVT the gate's part of the insertion drops by about a fifth
set icg_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set icg_swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $icg_master
    incr icg_swapped
  }
}
puts "clock gates swapped to SLVT: $icg_swapped"

read_corner_libraries
read_sdc constraints/lisr_bank.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock wires on M5 and above
# the platform's clock wire estimate (51 ohm/um) is that of the lowest layers; the tree is routed on M5 and M6
set_wire_rc -clock -layer M5

# clock tree
# SLVT buffers: with LVT ones the partition's registers came 307 to 334 ps after its clock pin (slow corner,
# estimated), with SLVT 247 to 280 ps, against a budget of about 250 ps; the register file's entries each span
# about 45 x 35 um, so their gated branches need three buffer levels whatever the cluster size (20 and 40 gave
# the same tree); clusters of 20 sinks keep the leaf slew under 60 ps at the typical corner
# with two corners loaded the builder finds no layout for its dummy loads (CTS-0118), so it places none
# 82 clock gates stand between the root and most flops, and the builder balances latency across them
# the srams stay on the root with the clock gates, which puts their clock pins within 50 ps of the flops' median
# (hung on a register leaf after the tree instead, they came 100 ps after the latest flop)
# no non-default rule: by default the builder gives each tree's root nets double spacing, and in the register file,
# where 64 entry trees overlap in about 60 x 55 um, the global router then took those nets on detours over M3;
# the registers' arrivals reached 313 ps at the 90th percentile and 555 ps at the latest (global-route estimate),
# and with the rule taken off the same route gave 283 ps and 296 ps
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# port budgets follow the tree: the constraints are read again with the clock propagated
set ::clock_tree_built 1
read_sdc constraints/lisr_bank.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# far sinks: registers that placement left away from the rest of their leaf
split_far_clock_sinks $block 40.0 BUFx4_ASAP7_75t_SL
detailed_placement

# clock slew
# the builder sizes its buffers against the library's slew limit; a leaf of the setup registers (eight pins
# behind a BUFx12) read 63.3 and 63.5 ps at the typical corner in sign-off, in two builds, against 60 ps
# the bar is 35 ps because this stage's estimate read 43.7 ps on that leaf where the routed extraction read 67.2 ps
size_clock_buffers $block 35.0
detailed_placement

# gated branches
# the builder left them 73 ps apart at the slow corner (262 to 335 ps with LVT buffers), against the 100 ps of skew across both levels
balance_clock_branches clk 8 BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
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
