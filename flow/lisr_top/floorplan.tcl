source [file dirname [info script]]/grid.tcl

read_db $::env(TOP_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected eight partitions, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# outline
# channels and margins are whole steps of 1.728 um and 0.54 um, so every placed copy keeps its pins and rows on grid
set channel 10.368
set margin_x 3.456
set margin_y 2.16
set spine 79.92
set die_width [expr {2 * $margin_x + 4 * $bank_width + 3 * $channel}]
set die_height [expr {2 * $margin_y + 2 * $bank_height + $spine}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um" \
  $bank_width $bank_height $die_width $die_height $spine]

# the core is the whole die less two rows at the north and south edges, which keeps the outer rails and their
# vias inside the die, and the rows under the partitions are cut away
set edge_rows 0.54
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_rows $die_width [expr {$die_height - $edge_rows}]] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# partition placement
# the upper row runs west to east at R0 and the lower row is mirrored, so every partition faces the spine
set upper_y [expr {$margin_y + $bank_height + $spine}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin_x + $column * ($bank_width + $channel)}]
  place_macro -macro_name [lindex $banks $column] -location [list $x $upper_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr {$column + 4}]] -location [list $x $margin_y] -orientation MX
}

# fixed, with keep-outs
set halo 1.08
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set keep_out [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# rows only in the spine
# the global placer keeps to no blockage, and registers it drew into the channels toward the north pins put
# their wires sideways across the partitions, where no horizontal layer is free
lassign [spine_box $block] - spine_bottom - spine_top
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    odb::dbRow_destroy $row
    incr cut
  }
}
puts "rows: $cut outside the spine removed, [llength [$block getRows]] left"

# taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
proc bus {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend group [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {[llength $group] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] { lappend ordered [lindex $entry 1] }
  }
  return $ordered
}

proc place_vertical {names xs y layer} {
  foreach name $names x $xs {
    place_pin -pin_name $name -layer $layer -pin_size {0.032 0.256} -force_to_die_boundary -location [list $x $y]
  }
}

proc place_horizontal {names x ys layer width} {
  foreach name $names y $ys {
    place_pin -pin_name $name -layer $layer -pin_size [list 0.256 $width] -force_to_die_boundary -location [list $x $y]
  }
}

# horizontal tracks every third one, centred on the spine
proc spine_tracks {middle count offset pitch} {
  set step [expr {3 * $pitch}]
  set start [expr {round(($middle - ($count - 1) * $step / 2 - $offset) / $pitch)}]
  set ys {}
  for {set i 0} {$i < $count} {incr i} { lappend ys [expr {$offset + ($start + 3 * $i) * $pitch}] }
  return $ys
}

set centre_x [expr {$die_width / 2}]
set spine_middle [expr {$margin_y + $bank_height + $spine / 2}]

# north: issue and register-file write ports, grouped by sub-core from west to east
set north {}
for {set port 0} {$port < 4} {incr port} {
  lappend north {*}[bus $block [list issue${port}_valid issue${port}_ready issue${port}_data rfwrite${port}_valid rfwrite${port}_data]]
}
set north_tracks [m7_free_tracks $block $centre_x [llength $north]]
place_vertical $north $north_tracks $die_height M7
puts [format "north: %d pins on M7 from x = %.3f to %.3f um" [llength $north] [lindex $north_tracks 0] [lindex $north_tracks end]]

# south: scan and ring ports on either side of clk, which is at the middle of the edge with a free track on each side
set south_west [bus $block {scan_in scan_en rst_n ring_rst_n ring_in_valid ring_in_data ring_clk}]
set south_east [bus $block {ring_out_valid ring_out_data scan_out}]
set south_tracks [m7_free_tracks $block $centre_x [expr {2 * max([llength $south_west], [llength $south_east]) + 3}]]
set clk_index [expr {[llength $south_tracks] / 2}]
place_vertical clk [lindex $south_tracks $clk_index] 0 M7
place_vertical $south_west [lrange $south_tracks [expr {$clk_index - 1 - [llength $south_west]}] [expr {$clk_index - 2}]] 0 M7
place_vertical $south_east [lrange $south_tracks [expr {$clk_index + 2}] [expr {$clk_index + 1 + [llength $south_east]}]] 0 M7
puts [format "south: clk at x = %.3f um, centre %.3f um" [lindex $south_tracks $clk_index] $centre_x]

# east: texture request and return, alternating between M4 and M6
set east [bus $block {texreq_valid texreq_data texret_valid texret_ready texret_data}]
set east_m4 {}
set east_m6 {}
foreach {even odd} $east {
  lappend east_m4 $even
  if {$odd ne ""} { lappend east_m6 $odd }
}
place_horizontal $east_m4 $die_width [spine_tracks $spine_middle [llength $east_m4] 0.012 0.048] M4 0.024
place_horizontal $east_m6 $die_width [spine_tracks $spine_middle [llength $east_m6] 0.016 0.064] M6 0.032

# west: setup write
set west [bus $block {setup_valid setup_ready setup_slot setup_data}]
place_horizontal $west 0 [spine_tracks $spine_middle [llength $west] 0.012 0.048] M4 0.024

set placed [expr {[llength $north] + [llength $south_west] + [llength $south_east] + 1 + [llength $east] + [llength $west]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pin plan covers $placed of [llength [$block getBTerms]] ports"
}

write_db $::env(TOP_DIR)/2_floorplan.odb
