# placement estimates of the top's ECO rounds (flow/scripts/eco.tcl), read ahead of the routed extraction
# every net is estimated with the top's calibrated wire parasitics; the extraction then replaces the routed nets'
# estimates, so only the nets that a round adds or changes are timed on them
# the fillers go first: removed after the estimates, inside the round, they left the estimates out of date, and the
# resizer stopped on them (EST-0104, in a trial on the partition's routed database)
remove_fillers
source [file dirname [info script]]/wire_rc.tcl
estimate_parasitics -placement
