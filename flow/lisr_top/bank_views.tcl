source [file dirname [info script]]/../scripts/model.tcl

set bank_dir $::env(BANK_DIR)
set views $::env(BANK_VIEWS)
file mkdir $views

# newest partition database
# the timing model needs placed cells, the LEF only the outline, pins and grid
foreach stage {6_final 5_2_groute 5_1_cts 4_place 3_pdn 2_floorplan} {
  if {[file exists $bank_dir/$stage.odb]} break
}
read_db $bank_dir/$stage.odb
puts "views from $bank_dir/$stage.odb"

# abstract
# each obstruction covers the partition's whole outline: the bloated occupied area moves with every route (its west
# end from 1.681 to 1.093 um between two routes of the same floorplan), and the top's synthesis follows the
# abstract's content, so the top waited for the partition's route; the pins lie on the south edge, inside the
# obstructions either way, and the top routes nothing over a partition below M7
write_abstract_lef -bloat_occupied_layers $views/lisr_bank.lef
set source [open $views/lisr_bank.lef]
set abstract [read $source]
close $source
set obs_start [string first "  OBS\n" $abstract]
if {$obs_start >= 0} {
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} { error "bank views: no SIZE in the abstract" }
  set obs_end [string first "  END\n" $abstract $obs_start]
  set obs [regsub -all {RECT [^;]*;} [string range $abstract $obs_start $obs_end] "RECT  0 0 $width $height ;"]
  set abstract [string replace $abstract $obs_start $obs_end $obs]
  set sink [open $views/lisr_bank.lef w]
  puts -nonewline $sink $abstract
  close $sink
}

# the top's copy of the abstract leaves out the M6 obstruction, which the top puts back as a routing obstruction
# of its own over each partition (flow/lisr_top/pdn.tcl)
# the global router blocks the layer above a macro's highest obstruction too, so with M6 in the abstract it gives
# M7 no capacity over the partitions and the north port wires overflow on M3 and M5 there
# an abstract from before routing may have no M6 obstruction, and is then copied as it is
set top_abstract $abstract
if {$obs_start >= 0} {
  set obs_end [string first "  END\n" $abstract $obs_start]
  set trimmed [regsub {    LAYER M6 ;\n(     RECT [^\n]*\n)+} [string range $abstract $obs_start $obs_end] {}]
  set top_abstract [string replace $abstract $obs_start $obs_end $trimmed]
}
puts "top abstract: M6 obstruction [expr {$top_abstract eq $abstract ? "none to take out" : "taken out"}]"
set sink [open $views/lisr_bank.top.lef w]
puts -nonewline $sink $top_abstract
close $sink
set source [open $views/lisr_bank.source w]
puts $source $stage
close $source
if {$stage ni {6_final 5_2_groute 5_1_cts 4_place}} {
  puts "no timing model before placement"
  exit
}

# one corner in this session
set corner $::env(CORNER)
read_model_libraries $corner
set views_sdc $views/lisr_bank.views.sdc
write_model_constraints constraints/lisr_bank.func.sdc $views_sdc

# parasitics extracted from the routed layout, else estimated from the placement
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_spef $bank_dir/6_final.spef
  read_sdc $views_sdc
} else {
  # the clock pin's load is the tree's root once the tree is built, and every register before it
  if {$stage ne "4_place"} { set ::clock_tree_built 1 }
  read_sdc $views_sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# insertion delay from the clock pin to the registers
puts [format "insertion at the %s corner from %s: %.1f ps" $corner $stage [mean_clock_arrival clk]]

# insertion for the top's clock balance
# the earliest, median and latest register or sram clock pin at the slow corner, from the same database as the
# timing model, so that the top balances to the partition it is timed with
if {$corner eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set latency [open $views/lisr_bank.latency.tcl w]
  puts $latency "set bank_insertion_stage $stage"
  puts $latency [format "set bank_insertion %.1f" [mean_clock_arrival clk]]
  puts $latency [format "set bank_insertion_min %.1f" [lindex $arrivals 0]]
  puts $latency [format "set bank_insertion_median %.1f" [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
  puts $latency [format "set bank_insertion_max %.1f" [lindex $arrivals end]]
  close $latency
}

write_timing_model -library_name lisr_bank_$corner -cell_name lisr_bank $views/lisr_bank_$corner.lib
