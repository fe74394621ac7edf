# placement estimates of the top's ECO rounds (flow/scripts/eco.tcl), read ahead of the routed extraction
# every net is estimated with the top's calibrated wire parasitics; the extraction then replaces the routed nets'
# estimates, so only the nets that a round adds or changes are timed on them
# the fillers go first, since removed after the estimates they leave the estimates out of date and the resizer
# stops on them (EST-0104)
remove_fillers
source [file dirname [info script]]/wire_rc.tcl
estimate_parasitics -placement

# incremental global route of the round's changed nets
# the round's global route counts the routed wires as they lie, so the derating of the first global route
# (flow/lisr_top/layers.tcl), which leaves the detailed router room that the global router does not model, is not
# applied again; with it the changed nets of the crowded spine are routed around the spine, with guides twice as
# long, and their loads' slew goes far over the 320 ps limit
set_global_routing_layer_adjustment M2-M6 0

# legalisation of the round's own cells
# flow/scripts/eco.tcl legalises the whole top after its repairs, and every net on a cell that moves loses its
# wires, clock nets among them, so that the round's route moves the clock and breaks hold. Here the cells that the
# round left as they were (the same cell at the same place, as the round recorded them before its repairs) are
# locked while the round legalises, so that only the cells that it added or resized move
rename detailed_placement eco_detailed_placement_all
proc detailed_placement {args} {
  if {![info exists ::before]} {
    error "eco: legalisation before the round recorded its cells"
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    set state [dict get $::before $name]
    if {[lindex $state 0] ne [[$inst getMaster] getName] || [lrange $state 1 2] ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] unchanged cells locked for the legalisation"
  set status [catch {eco_detailed_placement_all {*}$args} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$status} { error $message }
}

# port buffers
# the buffers that take the input ports' nets are kept as routed, since a port net that is routed again can leave
# the port's own M7 track for a detour along the top margin and down a channel, and its buffer's input then goes
# over the 320 ps slew limit
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set_dont_touch [get_cells [[$iterm getInst] getName]]
    incr port_buffers
  }
}
if {$port_buffers == 0} {
  error "eco: no port buffer found on the input ports"
}
puts "eco: $port_buffers port buffers kept as routed"
