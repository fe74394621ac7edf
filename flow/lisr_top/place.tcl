source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/checks.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/../scripts/vt.tcl

read_db $::env(TOP_DIR)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_slow_libraries
read_liberty $::env(BANK_VIEWS)/lisr_bank_slow.lib
read_sdc constraints/lisr_top.func.sdc

# scan_en is left free in the flow, so that repair buffers its tree and shift paths get hold repair
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# constraint checks
check_unconstrained

# global placement
global_placement -timing_driven -routability_driven -density 0.6
write_db $::env(TOP_DIR)/4_1_global_place.odb

# repair
estimate_parasitics -placement
repair_design

# setup repair
# the spine's long hops and the allocator's second stage need sizing and buffering that repair_design does not do
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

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
report_flavours $block

# spine utilization
lassign [spine_box $block] - spine_bottom - spine_top
set spine_cells 0
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  if {$y < $spine_bottom || $y >= $spine_top} continue
  incr spine_cells
  set spine_cell_area [expr {$spine_cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set spine_area [expr {[[$block getDieArea] dx] / double($dbu) * ($spine_top - $spine_bottom)}]
puts [format "spine: %.2f um high, %d cells, %.1f um2 of %.1f um2, utilization %.1f%%" \
  [expr {$spine_top - $spine_bottom}] $spine_cells $spine_cell_area $spine_area \
  [expr {100.0 * $spine_cell_area / $spine_area}]]

write_db $::env(TOP_DIR)/4_place.odb

# picture of the placement density
# the batch session has no display, so qt draws offscreen
set ::env(QT_QPA_PLATFORM) offscreen
set heat_map "Placement Density"
set die [$block getDieArea]
set picture_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set picture [file normalize $::env(TOP_DIR)/placed.png]
gui::show "source [file dirname [info script]]/picture.tcl" false
