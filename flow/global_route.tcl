source [file join [file dirname [info script]] common.tcl]

read_db $::env(CTS_ODB)
set ::clock_tree_built 1
load_constraints

# LAYERS
# Signals stay on met1 to met4, so that met4 and met5 carry the grid and the
# top level can join it on met5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# The spine between the macro rows is short of horizontal tracks, so met1
# keeps the stock 0.2. With 0.45 on met1, as on blocks of fewer macros, the
# spine overflowed. These are set here and not before placement, since the
# placer would read them as congestion and inflate the cells.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
set status [catch { global_route -congestion_report_file $report_dir/congestion.rpt -verbose } message]
if { $status != 0 } {
  write_db $results_dir/5_1_grt-failed.odb
  fail "global routing overflowed ($message), see $report_dir/congestion.rpt"
}

# TIMING REPAIR
# The tree's figures came from placement parasitics; the routes' own are
# longer across the macro rows. Repair as the stock flow does at this stage:
# slew and capacitance first, then setup and hold, each followed by
# legalisation and an incremental route of the nets that moved.
proc route_moved_cells {} {
  global report_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt
}
estimate_parasitics -global_routing
report_timing_summary $report_dir/5_1_grt_before_repair.rpt
repair_design
route_moved_cells
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
route_moved_cells

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
puts "antennas after global route: $antenna_nets nets"

# CHECKS
global_connect
check_supplies
estimate_parasitics -global_routing
report_timing_summary $report_dir/5_1_grt.rpt
write_db $results_dir/5_1_grt.odb
