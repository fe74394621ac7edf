# swap plain flops for scan flops
# scan_replace fails on this kit, so the swap is done in the database. SDFH has only QN, like DFFHQN, so
# every stage of a chain inverts.
proc scan_swap {block enable_port {skip_pattern {}}} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    if {$skip_pattern ne "" && [string match $skip_pattern $name]} continue

    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  puts "scan swap: $swapped flops"
}

# stitch chains by clock gate and location
# a serpentine through bands of ten rows orders the flops, and chain k takes the k-th run of that order;
# the flops of one clock gate stay together, in the order in which the serpentine first meets the gates,
# since a shift path between two gated branches needs hold buffers for their skew;
# the chains are numbered from first, and members, where given, limits them to those flops
proc scan_stitch {block chains in_port out_port {first 0} {members {}}} {
  set band [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
  set chosen [dict create]
  foreach name $members { dict set chosen $name 1 }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[llength $members] && ![dict exists $chosen [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst [[[$inst findITerm CLK] getNet] getName]]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set rank [dict create]
  foreach entry $flops {
    if {![dict exists $rank [lindex $entry 3]]} { dict set rank [lindex $entry 3] [dict size $rank] }
  }
  set flops [lsort -command [list apply {{rank a b} {
    expr {[dict get $rank [lindex $a 3]] - [dict get $rank [lindex $b 3]]}
  }} $rank] $flops]

  set total [llength $flops]
  for {set k 0} {$k < $chains} {incr k} {
    set chain [expr {$first + $k}]
    set start [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]

    # a synchronizer's first stage never drives a scan output, since it may go metastable in capture
    set order [lrange $flops $start $last]
    if {[string match *sync*stage1* [[lindex $order end 2] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set in_term [$block findBTerm "${in_port}\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${in_port}\[$chain\]"]
      $in_term connect $net
    }
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    set out_term [$block findBTerm "${out_port}\[$chain\]"]
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} {
      $out_term disconnect
      remove_tie $tie_net
    }
    $out_term connect $net
    puts "scan chain $chain: [llength $order] flops"
  }
}

# drop the tie cell and buffers whose only load was a scan output
proc remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend inputs [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ne "NULL"} { remove_tie $input }
  }
}
