read_db $::env(BANK_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 2} {
  error "expected the two srams of the bank, found [llength $macros] macros"
}

# outline
# the width steps by 1.728 um and the height by 0.54 um, so mirrored copies keep rows, sites and tracks on grid
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin_x 1.728
set margin_y 1.62
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_needed) / 1.728) * 1.728}]
set core_height [expr {ceil($core_needed / $core_width / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# srams at the north corners
# the spine is south, so both macros stand on the far edge with their pin edges turned to the centre
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
# the sram that stores entry bit 0 takes the west corner, on the side of the setup_data[0] pin
proc sram_fed_by {block port} {
  set frontier [list [[$block findBTerm $port] getNet]]
  set seen {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return $inst }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  error "no sram within eight cells of $port"
}
set west_sram [sram_fed_by $block {setup_data[0]}]
set east_sram [lindex [lsearch -all -inline -not $macros $west_sram] 0]
set sram_width [expr {[[$west_sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$west_sram getMaster] getHeight] / double($dbu)}]
# place_macro snaps the origin up to the 0.048 um track grid, which can push the top edge out of the core
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048 + 1e-6) * 0.048}]
place_macro -macro_name [$west_sram getName] -location [list $core_left $sram_bottom] -orientation MY
place_macro -macro_name [$east_sram getName] -location [list [expr {$core_right - $sram_width}] $sram_bottom] -orientation R0

# keep-outs
# 2.16 um (eight rows) leaves the sram pins room for their hold buffers
set halo 2.16
foreach sram $macros {
  $sram setPlacementStatus FIRM
  set keep_out [expr {round($halo * $dbu)}]
  odb::dbBox_create $sram $keep_out $keep_out $keep_out $keep_out
}

# taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins on the spine edge
# setup arrives from the west end of the spine, request and w from its centre, and results return to the centre,
# so inputs run west of the clock and outputs east, each group in bus order
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend group [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -index 0 $group] { lappend ordered [lindex $entry 1] }
  }
  return $ordered
}

proc place_pins_between {names first_track last_track} {
  set step [expr {($last_track - $first_track) / double(max([llength $names] - 1, 1))}]
  set index 0
  foreach name $names {
    set track [expr {$first_track + round($index * $step)}]
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
      -location [list [expr {0.012 + $track * 0.048}] 0]
    incr index
  }
}

set west_pins [ports_in_order $block {setup_data setup_entry setup_valid setup_ready req_valid req_data w_valid w_quad w_half w_data scan_en scan_in}]
set east_pins [ports_in_order $block {res_valid res_data err_parity err_tag scan_out}]
set placed [expr {[llength $west_pins] + [llength $east_pins] + 2}]
if {$placed != [llength [$block getBTerms]]} {
  error "pin order covers $placed of [llength [$block getBTerms]] ports"
}

# M5 tracks lie 0.048 um apart from 0.012 um
set middle_track [expr {round(($die_width / 2 - 0.012) / 0.048)}]
set first_track [expr {round(($core_left + 1.0 - 0.012) / 0.048)}]
set last_track [expr {round(($core_right - 1.0 - 0.012) / 0.048)}]
place_pins_between {clk rst} $middle_track [expr {$middle_track + 4}]
place_pins_between $west_pins $first_track [expr {$middle_track - 8}]
place_pins_between $east_pins [expr {$middle_track + 12}] $last_track

write_db $::env(BANK_DIR)/2_floorplan.odb
