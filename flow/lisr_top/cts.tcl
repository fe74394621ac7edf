source [file dirname [info script]]/../scripts/repair.tcl
source [file dirname [info script]]/../scripts/libraries.tcl
source [file dirname [info script]]/../scripts/checks.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/../scripts/clock.tcl

read_db $::env(TOP_DIR)/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(BANK_VIEWS)

# clock gates in SLVT, as in the partition
set icg_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set icg_swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $icg_master
    incr icg_swapped
  }
}
puts "clock gates swapped to SLVT: $icg_swapped"

# partition views with a clock tree
# a view from the placed partition gives its clock pin the load of every register, which slowed the trunk by 300 ps
set source [open $views/lisr_bank.source]
set view_stage [string trim [read $source]]
close $source
if {$view_stage ni {5_1_cts 5_2_groute 6_final}} {
  error "the partition views come from $view_stage, before its clock tree"
}
puts "partition views from $view_stage"
read_corner_libraries [list lisr_bank [dict create slow $views/lisr_bank_slow.lib fast $views/lisr_bank_fast.lib]]
read_sdc constraints/lisr_top.func.sdc
source [file dirname [info script]]/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# partition clock pins
# the partitions carry their own trees, so they are taken off the builder's sinks and fed by a trunk of their own
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend bank_pins $iterm
  $iterm disconnect
}

# tree of the top's own registers
# SLVT buffers, which take the tree's median about 90 ps earlier than LVT ones at the slow corner
# no non-default rule, as in the partition, where the root nets' double spacing made the global router detour
# the clock over M3 and each detailed-route iteration four to ten times longer
# the builder's own latency balance stays on: without it (-no_insertion_delay) the builder puts the clock gates
# into the registers' tree instead of a tree of their own, and their branches come up to 200 ps after the
# ungated registers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# far sinks: registers that placement left away from the rest of their leaf
# the builder leaves some registers 55 to 85 um from their leaf buffer (the reset tree's stage registers by the
# partitions, the dispatch valid registers), and such a register launches up to 100 ps after its neighbours
split_far_clock_sinks $block 40.0 BUFx4_ASAP7_75t_SL
detailed_placement

# clock slew
# the builder sizes its buffers against the library's slew limit, which leaves the upper levels of the ungated
# registers' tree and the reset tree's stage registers with slews of 90 to 130 ps
set_propagated_clock [all_clocks]
size_clock_buffers $block 45.0
detailed_placement

# partition trunk
# a root buffer at the foot of the spine, where the centre channel from the clk pin meets it, drives a buffer at
# the middle of the spine; from there the trunk runs along the spine's middle line as an H-tree with a buffer every
# 60 um, to one buffer for each half of the die and one tap for each column, and a tap drives the clock pins of its
# column's upper and lower partitions
# the channel has no rows, so the wire from the pin to the root is unbuffered, and the root stands at the foot
# of the spine, where that wire is shortest
# short stages keep the two halves within a few picoseconds, since the router can take two long wires from the
# root on different layers
set clk_port_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
lassign [spine_box $block] spine_left spine_bottom spine_right spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
proc trunk_buffer {name x y input} {
  global block dbu trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
set columns {}
foreach iterm $bank_pins {
  lassign [$iterm getAvgXY] - x y
  dict lappend columns $x $iterm
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "expected four columns of partition clock pins, found [llength $column_xs]"
}
set trunk_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2.0 / $dbu}]
set top_loads [$clk_port_net getITerms]
set trunk_net [trunk_buffer clk_trunk $trunk_x [expr {$spine_bottom + 1.0}] $clk_port_net]
set centre_net [trunk_buffer clk_trunk_centre $trunk_x $spine_middle $trunk_net]
foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0 / $dbu}]
  set side_net [trunk_buffer clk_trunk_$side [expr {($trunk_x + $half_x) / 2}] $spine_middle $centre_net]
  set half_net [trunk_buffer clk_trunk_${side}_half $half_x $spine_middle $side_net]
  foreach column_x $pair {
    set tap_net [trunk_buffer clk_trunk_column_$column_x [expr {$column_x / double($dbu)}] $spine_middle $half_net]
    foreach iterm [dict get $columns $column_x] { $iterm connect $tap_net }
  }
}

# the top's own tree hangs on the trunk's centre buffer, so that the root, the centre buffer and their wires are
# common to the registers of both levels
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $centre_net
}
set ::clock_tree_built 1
read_sdc constraints/lisr_top.func.sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# wire-repair buffers on late branches
# the builder's wire repair can leave a branch on a long wire from a distant node, with its registers up to 90 ps
# past the window's end; a wire-repair buffer whose sinks come within 25 ps of the window's end therefore takes its
# clock from the buffer of the same tree that brings them latest within 25 ps of that end, of the three nearest
# buffers up to 100 ps earlier than its driver
proc subtree_latest {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} { set latest [expr {max($latest, [subtree_latest [$output getNet]])}] }
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}
proc subtree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} continue
    lappend buffers [$inst getName]
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {[$output getNet] ne "NULL"} { lappend buffers {*}[subtree_buffers [$output getNet]] }
  }
  return $buffers
}
proc tree_head {inst {pin A}} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set upper [$driver getInst]
    if {![string match BUF* [[$upper getMaster] getName]] || [string match clk_trunk* [$upper getName]]} {
      return [$upper getName]
    }
    set net [[$upper findITerm A] getNet]
  }
  return ""
}
proc refeed_wire_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set refed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [$input getNet] eq "NULL"} continue
    set before [subtree_latest $output]
    if {$before <= $limit} continue
    set home [$input getNet]
    set home_arrival [get_property [get_pins [[[$home getFirstOutput] getInst] getName]/Y] arrival_max_rise]
    set head [tree_head $inst]
    set inside [subtree_buffers $output]
    lassign [$inst getLocation] x y
    set candidates {}
    foreach other [$block getInsts] {
      set name [$other getName]
      if {![string match BUF* [[$other getMaster] getName]] || [string match clk_trunk* $name] || [string match clk_far_* $name]} continue
      if {$other eq $inst || $name in $inside} continue
      set other_net [[$other findITerm Y] getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "CLOCK" || $other_net eq $home} continue
      if {[tree_head $other] ne $head} continue
      set leaf 0
      foreach iterm [$other_net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1; break }
      }
      if {$leaf} continue
      set arrival [get_property [get_pins $name/Y] arrival_max_rise]
      if {$arrival >= $home_arrival || $arrival < $home_arrival - 100.0} continue
      lassign [$other getLocation] ox oy
      lappend candidates [list $other_net [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}] $name]
    }
    set best_net $home
    set best $before
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
      $input disconnect
      $input connect [lindex $candidate 0]
      estimate_parasitics -placement
      set latest [subtree_latest $output]
      puts [format "clock wire buffers: %s from %s (%.1f um), sinks by %.1f ps" [$inst getName] [lindex $candidate 2] \
        [lindex $candidate 1] $latest]
      if {($latest <= $limit && ($best > $limit || $latest > $best)) || ($best > $limit && $latest < $best - 10.0)} {
        set best $latest
        set best_net [lindex $candidate 0]
      }
    }
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    if {$best_net ne $home} { incr refed }
    puts [format "clock wire buffers: %s, sinks by %.1f ps, from %s, now %.1f ps from %s" [$inst getName] $before \
      [$home getName] [subtree_latest $output] [$best_net getName]]
  }
  puts "clock wire buffers: $refed re-fed"
}
refeed_wire_buffers 535.0

# far loads of the builder's wire-repair buffers
# a long clock wire to many buffer inputs is where the routed tree departs most from this stage's estimates, since
# the wire's resistance drives the inputs' whole capacitance. A wire-repair buffer that drives only buffers and
# clock gates therefore gives each group of two or more of its loads that lie over the distance from it, and
# within half of it from one another, a buffer of their own at their centre, fed from the wire-repair buffer's own
# input, so that those loads keep their number of stages and the long wire drives one input; a wire-repair buffer
# left without loads is removed
# other buffers of the tree are left as they are, since new long wires on the upper nets make the routed tree later
proc split_far_clock_loads {distance cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match wire* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [inst_centre $inst] dx dy
    set far {}
    set only_tree 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|ICG)} [$master getName]]} { set only_tree 0; break }
      lassign [inst_centre [$iterm getInst]] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $distance} {
        lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {!$only_tree} continue
    while {[llength $far]} {
      lassign [lindex $far 0] name x y
      set group [list $name]
      set sum_x $x
      set sum_y $y
      set rest {}
      foreach load [lrange $far 1 end] {
        lassign $load other ox oy
        if {(abs($ox - $x) + abs($oy - $y)) / double($dbu) <= $distance / 2.0} {
          lappend group $other
          set sum_x [expr {$sum_x + $ox}]
          set sum_y [expr {$sum_y + $oy}]
        } else {
          lappend rest $load
        }
      }
      set far $rest
      if {[llength $group] < 2} continue
      set count [llength $group]
      lappend groups [list [$net getName] [$inst getName] $group \
        [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    }
  }
  set inserted 0
  foreach entry $groups {
    lassign $entry net_name driver pins x y
    set pin_list {}
    foreach name $pins { lappend pin_list [sta::find_pin $name] }
    insert_buffer -buffer_cell $cell -load_pins $pin_list -location [list $x $y] \
      -buffer_name clk_split_$inserted -net_name clk_split_net_$inserted
    set new_net [[sta::sta_to_db_pin [lindex $pin_list 0]] getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $net_name} { error "split_far_clock_loads: no new net at [lindex $pins 0]" }
    $new_net setSigType CLOCK
    # the new buffer takes the far driver's own input, so that its loads keep their number of stages
    set feed [[[$block findInst $driver] findITerm A] getNet]
    set fed "its driver"
    if {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL" && ![string match clk_trunk* [[[$feed getFirstOutput] getInst] getName]]} {
      set input [[[$new_net getFirstOutput] getInst] findITerm A]
      $input disconnect
      $input connect $feed
      set fed [$feed getName]
    }
    puts [format "clock far loads: %s (%s), %d loads at (%.1f, %.1f) um behind %s, fed from %s" $driver $net_name [llength $pins] $x $y \
      [$new_net getName] $fed]
    incr inserted
  }
  # a far driver whose loads all went to the new buffers is removed
  set removed 0
  foreach driver [lsort -unique [lmap entry $groups {lindex $entry 1}]] {
    set inst [$block findInst $driver]
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 0} continue
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock far loads: $inserted buffers, $removed drivers left without loads removed"
  detailed_placement
  estimate_parasitics -placement
}
split_far_clock_loads 40.0 BUFx12_ASAP7_75t_SL


# balance both levels
# the partitions' registers sit from the earliest to the latest insertion delay of the routed partition behind
# its clock pin (written with its timing model), and their median is the target of the top's own registers
# the top's latest branch is brought between 5 and 35 ps after that median, by delay at the trunk or at the top's
# root, so that it stays inside the partitions' own range (median plus 35 ps); then every branch of the top,
# gated or not, that arrives more than 18 ps before the median is lifted by delay buffers ahead of its clock gate
# or leaf buffer
# useful skew: the dispatch registers capture the allocator's longest paths and launch only into the partitions'
# request ports, so their eight gated branches are lifted to 20 ps after the median
# the reciprocal's third stage (its result and the quad and half beside it) captures the stage's truncated
# product and offset sum, and launches only into the broadcast register, with hundreds of picoseconds to spare
# out of it and a few tens missing into it; that branch is lifted to 35 ps after the median, the latest that the
# top's branches may reach; a branch is named by its first register, which may be any of the stage's
source $views/lisr_bank.latency.tcl
puts "partition insertion from $bank_insertion_stage: $bank_insertion_min to $bank_insertion_max ps, median $bank_insertion_median ps"
proc bank_register_median {} {
  global bank_pins bank_insertion_median
  set total 0.0
  foreach iterm $bank_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $bank_pins] + $bank_insertion_median}]
}
# the far sinks' own buffers are left out, since a lone register behind one can come well after every other branch
# and would set the trunk's delay, and with it the target of every branch
proc latest_top_branch {} {
  lassign [clock_branch_means clk lisr_bank 1] means
  set latest {}
  dict for {head mean} $means {
    if {$head ne "root" && [string match clk_far_* [[$head getInst] getName]]} continue
    lappend latest $mean
  }
  return [tcl::mathfunc::max {*}$latest]
}
proc top_roots {} {
  set roots {}
  foreach iterm [[[ord::get_db_block] findNet clk_trunk_centre_clk] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match clk_trunk_* $name]} { lappend roots [get_pins $name/[[$iterm getMTerm] getName]] }
  }
  return $roots
}
# the trunk takes delay only while the partitions' latest register stays 30 ps inside the end of the plan's clock
# window (560 ps)
set window_end 560.0
for {set step 0} {$step < 12} {incr step} {
  set latest [latest_top_branch]
  set target [bank_register_median]
  set bank_end [expr {$target - $bank_insertion_median + $bank_insertion_max}]
  puts [format "clock balance: top's latest branch %.1f ps, partitions' median register %.1f ps, latest %.1f ps" \
    $latest $target $bank_end]
  if {$latest >= $target + 5 && $latest <= $target + 35} break
  if {$latest > $target} {
    if {$bank_end + 30 > $window_end} break
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins {clk_trunk_west/A clk_trunk_east/A}] \
      -buffer_name clk_trunk_delay_$step -net_name clk_trunk_delay_$step
  } else {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [top_roots] -buffer_name clk_top_delay_$step -net_name clk_top_delay_$step
  }
  detailed_placement
  estimate_parasitics -placement
}
# far sinks on nearer leaves
# a far sink's own buffer adds a stage behind its leaf, which can take the sink past the end of the plan's window,
# while moved up a stage the buffer's long wire slows the branch that it joins by up to 50 ps. Each far sink
# therefore joins the nearest leaf buffer under the same clock gate (or the same trunk tap),
# if one lies within the far sinks' distance, a far-sink buffer left without sinks is removed, and one that is kept
# takes its clock from the nearest leaf under the same gate or tap
proc clock_head {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set upper [$driver getInst]
    if {![string match BUF* [[$upper getMaster] getName]] || [string match clk_trunk* [$upper getName]]} {
      return [$upper getName]
    }
    set net [[$upper findITerm A] getNet]
  }
  return ""
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}
proc rejoin_far_sinks {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set far {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_trunk* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [clock_sinks $net]] == 0} continue
    if {[string match clk_far_* [$inst getName]]} {
      lappend far $inst
    } else {
      lappend leaves [list $inst [clock_head $inst] {*}[inst_centre $inst]]
    }
  }
  set joined 0
  set kept 0
  set removed 0
  set redriven 0
  foreach inst $far {
    set head [clock_head $inst]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [clock_sinks $output] {
      lassign [inst_centre [$iterm getInst]] x y
      set best {}
      set best_distance [expr {$distance * $dbu}]
      foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_head leaf_x leaf_y
        if {$leaf_head ne $head} continue
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d <= $best_distance} {
          set best $leaf_inst
          set best_distance $d
        }
      }
      if {$best eq ""} {
        incr kept
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr joined
    }
    if {[llength [clock_sinks $output]] == 0} {
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      continue
    }

    # a kept buffer takes its clock from the nearest leaf under the same gate or tap
    lassign [inst_centre $inst] x y
    set input [$inst findITerm A]
    lassign [inst_centre [[[$input getNet] getFirstOutput] getInst]] driver_x driver_y
    set best {}
    set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    foreach leaf $leaves {
      lassign $leaf leaf_inst leaf_head leaf_x leaf_y
      if {$leaf_head ne $head} continue
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $best_distance} {
        set best $leaf_inst
        set best_distance $d
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect [[$best findITerm Y] getNet]
      incr redriven
    }
  }
  puts "clock far sinks: $joined joined a nearer leaf, $kept kept their own buffer, $removed buffers removed,\
    $redriven buffers take a nearer leaf"
  # the changes are made in the database, so the estimates are made again before the next buffer is inserted
  estimate_parasitics -placement
}
rejoin_far_sinks 40.0

# late gates and far sinks
# a clock gate whose sinks arrive within 25 ps of the window's end takes an ICGx3, and a far-sink buffer kept above
# under a clock gate whose sinks arrive within 5 ps of it, or elsewhere after it, moves to its leaf buffer's input,
# one stage up but still under its gate, and the step runs twice; on the ungated tree the limit is the end itself,
# since moves within 5 ps of it slow the leaves that the buffers join
proc sinks_latest {net} {
  set latest 0.0
  foreach iterm [clock_sinks $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
proc tree_latest {net} {
  set latest [sinks_latest $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} { set latest [expr {max($latest, [tree_latest [$output getNet]])}] }
  }
  return $latest
}
proc quicken_late_branches {gate_limit far_limit} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICGx1_* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL" && [tree_latest $output] > $gate_limit} {
        $inst swapMaster $gate_master
        incr gates
      }
    } elseif {[string match clk_far_* [$inst getName]]} {
      set latest [sinks_latest [[$inst findITerm Y] getNet]]
      if {$latest <= $far_limit} continue
      set head [$block findInst [clock_head $inst]]
      set gated [expr {$head ne "NULL" && [string match ICG* [[$head getMaster] getName]]}]
      if {!$gated && $latest <= $far_limit + 5} continue
      set input [$inst findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      if {[string match clk_trunk* [[$driver getInst] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      incr moved
    }
  }
  puts "clock late branches: $gates gates take ICGx3, $moved far-sink buffers move up a stage"
  estimate_parasitics -placement
}
estimate_parasitics -placement
quicken_late_branches [expr {$window_end - 25}] [expr {$window_end - 5}]
quicken_late_branches [expr {$window_end - 25}] [expr {$window_end - 5}]

# the issue ports' capture registers in the offer stage and the queues take their clock from a leaf of their own
# the ports' input delay counts from the register nearest the mean arrival, late, and the capture register's clock is
# early, so the issue ports miss setup by up to about 90 ps, while the registers that they reach launch with
# hundreds of picoseconds of setup slack and take hold from the ports with over 100 ps at the fast corner; each
# leaf's share of these registers goes behind a buffer of its own, so that the balance below can lift them by
# their pattern without lifting the allocator registers on the same leaf
proc split_clock_leaves {patterns cell goal} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    dict lappend groups [[$iterm getNet] getName] [get_full_name $pin]
  }
  set count 0
  set late 0
  dict for {net pins} $groups {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    if {$total / [llength $pins] >= $goal} {
      incr late
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clk_port_leaf_$count -net_name clk_port_leaf_$count
    incr count
  }
  puts "issue-port capture registers: $late leaves already at their goal stay as they are"
  puts "issue-port capture registers: [llength [concat {*}[dict values $groups]]] clock pins behind $count leaf buffers"
}
set port_capture {u_request_xbar/u_allocator/u_offer/entry_has_w* u_request_xbar/u_allocator/u_offer/entry_pending*
  u_request_xbar/u_allocator/u_offer/same_quad* u_request_xbar/g_queue*.u_queue.entry_remaining*}
# the leaves' buffers are BUFx12, so that the stage that they add takes little of the window, and a leaf whose
# registers already arrive by their goal less the balance's tolerance is not split, since the added stage alone
# can take them past the window's end
set balance_target [expr {[bank_register_median] - 10}]
set offset_limit [expr {$window_end - 30 - $balance_target}]
estimate_parasitics -placement
split_clock_leaves $port_capture BUFx12_ASAP7_75t_SL [expr {$balance_target + min(45, $offset_limit) - 8}]
detailed_placement
estimate_parasitics -placement

# the issue ports' capture registers are lifted to 35 ps after the median, as the reciprocal's third stage
# a lifted branch can pass its goal by up to a delay buffer less the tolerance, so no goal lies within 30 ps of the
# window's end
set offsets {}
foreach {pattern offset} {*g_dispatch*stored* 30 u_reciprocal/stage3_* 45 u_reciprocal/u_*/result* 45} {
  lappend offsets $pattern [expr {min($offset, $offset_limit)}]
}
foreach pattern $port_capture { lappend offsets $pattern [expr {min(45, $offset_limit)}] }
puts "clock branches: goal $balance_target ps, useful skew offsets $offsets"
balance_clock_branches clk 8 BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL lisr_bank 6 $balance_target 1 20 $offsets
estimate_parasitics -placement

# late branches after the balance
# the balance moves branches by their mean, so a gated tree that spreads widely, such as the merge's port-0
# register-file write tree, can end past the window; a clock gate whose sinks end past the limit, and then any clock buffer under
# a gate or far-sink buffer whose sinks still do, takes its clock from one of the four nearest buffers of the same
# tree (same gate, or the ungated tree) that drive no register and arrive up to 100 ps before its own driver, the
# first that brings its sinks inside the limit without putting any before the floor; failing that, the one that
# ends them earliest, if by 5 ps, with none before the floor
proc subtree_range {net} {
  set earliest 1e9
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lassign [subtree_range [$output getNet]] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
      }
    } else {
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [list $earliest $latest]
}
proc refeed_late_branches {limit floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pins {CLK GCLK}
    } elseif {[string match BUF* $master] && ![string match clk_trunk* [$inst getName]]} {
      set pins {A Y}
    } else continue
    set output [[$inst findITerm [lindex $pins 1]] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [[$inst findITerm [lindex $pins 0]] getNet] eq "NULL"} continue
    set latest [lindex [subtree_range $output] 1]
    if {$latest <= $limit} continue
    if {[lindex $pins 0] eq "CLK"} {
      lappend gates [list $inst $pins $latest]
    } else {
      set head [$block findInst [tree_head $inst]]
      if {![string match clk_far_* [$inst getName]] && ($head eq "NULL" || ![string match ICG* [[$head getMaster] getName]])} continue
      lappend buffers [list $inst $pins $latest]
    }
  }
  set refed 0
  set late [concat [lsort -real -decreasing -index 2 $gates] [lsort -real -decreasing -index 2 $buffers]]
  foreach entry $late {
    lassign $entry inst pins
    set input [$inst findITerm [lindex $pins 0]]
    set output [[$inst findITerm [lindex $pins 1]] getNet]
    lassign [subtree_range $output] before_early before
    if {$before <= $limit} continue
    set home [$input getNet]
    set driver [$home getFirstOutput]
    if {$driver eq "NULL"} continue
    set home_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set head [tree_head $inst [lindex $pins 0]]
    set inside [subtree_buffers $output]
    lassign [$inst getLocation] x y
    set candidates {}
    foreach other [$block getInsts] {
      set name [$other getName]
      if {![string match BUF* [[$other getMaster] getName]] || [string match clk_trunk* $name]} continue
      if {$other eq $inst || $name in $inside} continue
      set other_net [[$other findITerm Y] getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "CLOCK" || $other_net eq $home} continue
      if {[tree_head $other] ne $head} continue
      set leaf 0
      foreach iterm [$other_net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1; break }
      }
      if {$leaf} continue
      set arrival [get_property [get_pins $name/Y] arrival_max_rise]
      if {$arrival >= $home_arrival || $arrival < $home_arrival - 100.0} continue
      lassign [$other getLocation] ox oy
      lappend candidates [list $other_net [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}] $name]
    }
    set best_net $home
    set best $before
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
      $input disconnect
      $input connect [lindex $candidate 0]
      estimate_parasitics -placement
      lassign [subtree_range $output] early latest
      puts [format "clock late branches: %s from %s (%.1f um), sinks %.1f to %.1f ps" [$inst getName] [lindex $candidate 2] \
        [lindex $candidate 1] $early $latest]
      if {$early < $floor} continue
      if {$latest <= $limit} {
        set best $latest
        set best_net [lindex $candidate 0]
        break
      }
      if {$latest < $best - 5.0} {
        set best $latest
        set best_net [lindex $candidate 0]
      }
    }
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    if {$best_net ne $home} { incr refed }
    puts [format "clock late branches: %s, sinks by %.1f ps from %s, now %.1f ps from %s" [$inst getName] $before \
      [$home getName] [lindex [subtree_range $output] 1] [$best_net getName]]
  }
  puts "clock late branches: [llength $late] late, $refed re-fed"
}
# every sink by 40 ps inside the window's end, and none before 84 ps ahead of it; the 40 ps are for routing, which
# puts the gated trees up to 40 ps later than these estimates
refeed_late_branches [expr {$window_end - 40}] [expr {$window_end - 8 - 76}]
estimate_parasitics -placement

report_clock_latency -clock clk

# repair
# setup at the worst endpoint only, since a repair of every failing endpoint does not end within an hour here;
# the misses that are left come from paths whose depth is set by the RTL
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 0
unset_case_analysis [get_ports scan_en]

# hold on the input paths, at the registers
# the port wires run up to 170 um to their registers, so a delay cell goes at each failing register pin and the
# wires are held while repair_timing mends the rest. A pin takes a cell only with 70 ps of setup slack, since
# one HB2xp67 costs 58 ps at the slow corner
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
mend_hold 12 6 HB2xp67_ASAP7_75t_R 70 * [all_inputs -no_clocks]
set_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
set held [hold_nets [input_wire_nets $block]]
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
release_nets $held
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply $block

# clock window
# every register and sram clock pin of both levels must arrive inside the plan's window at the slow corner
# (flow/lisr_top/window.tcl); the estimate leaves the routed tree 20 ps of the skew limit
source [file dirname [info script]]/window.tcl
estimate_parasitics -placement
file mkdir $::env(TOP_DIR)/reports
check_clock_window 80.0 $window_end $::env(TOP_DIR)/reports/clock_window.cts.rpt

# reports
estimate_parasitics -placement
report_stage

write_db $::env(TOP_DIR)/5_1_cts.odb
