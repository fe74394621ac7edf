# slow corner liberty, every flavour the flow may use, and the sram's only view
proc read_slow_libraries {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] { read_liberty $lib }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}

# slow and fast corners in one session, for clock tree, repair and routing stages
# hold is repaired at the fast corner and setup at the slow one; the sram's only view serves both, under the 10% derate of the constraints
proc read_corner_libraries {{extra {}}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
      # the 2025 fast library of the simple cells disagrees with the others on arcs: the platform lists the 2021 one
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${process}_nldm_2\[12\]*.lib*]] { read_liberty -corner $corner $lib }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    foreach {name files} $extra { read_liberty -corner $corner [dict get $files $corner] }
  }
}
