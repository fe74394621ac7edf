source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/../scripts/checks.tcl

read_db $::env(TOP_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails
# the rows lie only in the spine, so the rails do too
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# m7 over the spine and the partitions
# the straps run unbroken over the north port band too, since the router takes port wires down the open column
# above a stub that stops at a partition's edge and steps them aside on the partition's M6 at its end
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_step - $m7_strap_width}] \
  -pitch [expr {2 * $m7_strap_step}] \
  -offset [expr {[m7_first_strap $block] - $m7_strap_width / 2}]

# m8 and m9
# bumps stand on a 50 um grid for each rail, vss half a pitch from vdd both ways, centred on the die, so a
# vdd strap runs through every vdd bump column and a vss strap through every vss one
set top_width 1.6
set top_pitch 10.0
add_pdn_stripe -grid core -layer M8 -width $top_width \
  -spacing [expr {$top_pitch / 2 - $top_width}] -pitch $top_pitch -starts_with GROUND \
  -offset [expr {fmod($centre_y - $top_pitch / 2 - $top_width / 2, $top_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $top_width \
  -spacing [expr {$top_pitch / 2 - $top_width}] -pitch $top_pitch -starts_with GROUND \
  -offset [expr {fmod($centre_x - $top_pitch / 2 - $top_width / 2, $top_pitch)}]

# vias
# default via arrays break the deck's cut spacing from V6 up, so V6 and V8 get a wider cut pitch
# the rail stacks to M7 have two columns of cuts, so that each stack's M3 landing spans about 0.13 um; a column for
# each 78 nm of the strap's width spans 0.5 um and blocks M3 at every second rail under every strap, where the
# detailed route leaves shorts; the stack's single V5 cut (11.8 ohm) is already its largest resistance, so the
# stack goes from about 20 to 39 ohm
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their supply pins are M6 straps, joined from the M7 straps above them
# the grid keeps out of 0.54 um on the spine side, not the placement's 1.08 um keep-out: the core grid drops every
# rail via inside this margin, and the rail at the keep-out's edge feeds the top row of cells, where the north
# port buffers stand
define_pdn_grid -name partition -macro -cells lisr_bank -orient {R0 MX} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# M6 over each partition, which the top's copy of the partition abstract leaves out (flow/lisr_top/bank_views.tcl)
# set after pdngen, which would otherwise keep its M6 to M7 vias off the partitions' M6 straps
set m6 [[[$block getDataBase] getTech] findLayer M6]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blocked
}
puts "m6 obstructions over $blocked partitions"

# m8 and m9 have no resistance in the platform, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply check
check_supply $block

write_db $::env(TOP_DIR)/3_pdn.odb
