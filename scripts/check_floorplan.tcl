set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# flow settings
set settings {}
set config [open flow/lisr_bank/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
if {[dict get $settings CORE_UTILIZATION] != 54} {
  fail "the flow sizes the partition at [dict get $settings CORE_UTILIZATION]% and not 54%"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
  fail "the flow routes up to [dict get $settings MAX_ROUTING_LAYER] and not M6"
}

set bank_dir $::env(BANK_DIR)
read_db $bank_dir/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# the outline is sized from the synthesized netlist, before scan, taps and repair add their cells
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $bank_dir/1_synth.odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * double([$master getHeight])}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $synth_area / $core_area}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "utilization %.2f%% synthesized, %.2f%% placed" $utilization [expr {100.0 * $placed_area / $core_area}]]
if {abs($utilization - 54.0) > 1.0} {
  fail [format "utilization %.2f%% is not within a point of 54%%" $utilization]
}
if {[$die dx] % round(1.728 * $dbu) || [$die dy] % round(0.54 * $dbu)} {
  fail "the outline is not a multiple of 1.728 um by 0.54 um"
}

# macros
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    fail "macro $name has no keep-out"
  }
  if {[$core yMax] - [$box yMax] > round(0.27 * $dbu)} {
    fail "macro $name does not stand on the edge away from the spine"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set pin_side [expr {[tcl::mathfunc::min {*}$pin_x] == [tcl::mathfunc::max {*}$pin_x] ? [lindex $pin_x 0] : -1}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set inward [expr {$macro_middle < $die_middle ? $pin_side > $macro_middle : $pin_side < $macro_middle}]
  if {$pin_side < 0 || !$inward} {
    fail "macro $name at [$inst getOrient] does not face its pins to the centre"
  }
  puts "macro $name [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
if {$macros != 2} {
  fail "found $macros macros, not two"
}

# pins
set signal_pins 0
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set on_edge 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] == [$die yMin]} { set on_edge 1 }
    }
  }
  if {!$on_edge} { lappend off_edge [$bterm getName] }
}
if {[llength $off_edge] > 0} {
  fail "[llength $off_edge] pins are not on the south edge in M5: [lrange $off_edge 0 9]"
}
puts "pins: [expr {$signal_pins - [llength $off_edge]}] of $signal_pins on the south edge in M5"

# routing layers
set top_level [[$tech findLayer M6] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the database routes up to routing level [$block getMaxRoutingLayer], not M6"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan chains
# each stage's output may reach the next scan input through repair buffers
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

set chained 0
for {set k 0} {$k < 4} {incr k} {
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set out_name "scan_out\[$k\]"
  set net [$in_term getNet]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $k forks or breaks after $length flops at [$net getName] ([llength $sinks] scan loads)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *BTerm* $sink]} {
      set reached [expr {[$sink getName] eq $out_name}]
      break
    }
    incr length
    set net [[[$sink getInst] findITerm QN] getNet]
  }
  if {!$reached} {
    fail "chain $k does not reach $out_name"
  }
  puts "scan chain $k: $length flops"
  incr chained $length
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { incr scan }
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}
if {$chained != $scan} {
  fail "chains hold $chained of $scan scan flops"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
