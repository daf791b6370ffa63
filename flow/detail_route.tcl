source [file join [file dirname [info script]] common.tcl]
source $flow_dir/guides.tcl

read_db $results_dir/5_1_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# The router mends guides that miss a pin for itself; its mended guides are
# written back, so that a repair round that starts from them reaches every
# pin (RSZ-0074 on the strip's third round).
proc route_detail {} {
  global report_dir
  detailed_route -output_drc $report_dir/5_route_drc.rpt -save_guide_updates -verbose 1
}
route_detail

# ANTENNAS
# Diodes go in with the first repair round's route (flow/antennas.tcl),
# which follows in both outlines and starts a new session where the router
# stops with DRT-1231.
set antenna_nets [check_antennas -report_file $report_dir/drt_antennas.rpt]
puts "antennas after detailed route: $antenna_nets nets"

# CHECKS
set markers [detailed_route_num_drvs]
puts "router markers after detailed route: $markers"
report_uncovered_guides $report_dir/5_route_uncovered_guides.rpt

write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# A dirty route still goes on to the GDS, so that the sign-off run lists
# every fault. Only a database with unrouted nets stops here.
if { ![design_is_routed] } {
  fail "some nets are not routed"
}
if { $markers > 0 } {
  puts "FLOW-WARNING: $markers router markers, see $report_dir/5_route_drc.rpt"
}
if { $antenna_nets > 0 } {
  puts "$antenna_nets nets break the antenna rules before the repair rounds, see $report_dir/drt_antennas.rpt"
}
