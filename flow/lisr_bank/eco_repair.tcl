# setup and hold repair of the partition's repair round (flow/scripts/eco.tcl), on extracted parasitics
# setup from the worst endpoint only, since the partition's misses after its global route are few; hold with the
# scan enable free, so that the shift paths are repaired too
repair_setup_hold 0 10 5
