source [file join [file dirname [info script]] common.tcl]
source $flow_dir/guides.tcl
source $flow_dir/antennas.tcl

read_db $::env(ECO_ROUTE_ODB)
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of a cell that the ECO left
# alone. The log names the pin: the wires of the cell's nets are taken out,
# the database is written, and the stage starts a new session on it.
proc route_detail {} {
  global block
  utl::teeStringBegin
  set status [catch { detailed_route -output_drc $::report_dir/5_2_eco_drc.rpt -save_guide_updates -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { $status == 0 } {
    return
  }
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if { [llength $found] == 0 } {
    fail "detailed routing stopped: $message"
  }
  # Every pin that the log names is taken at once, since each new session
  # costs the router's pin access again.
  foreach { match inst_name pin_name } $found {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst == "NULL" } {
      fail "detailed routing stopped on $inst_name, which is not in the database"
    }
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: $inst_name/$pin_name has no access point, $count nets of it taken up"
  }
  write_db $::env(ECO_ROUTE_ODB)
  exit 3
}
route_detail

# ANTENNAS
# Up to ECO_ANTENNA_ROUNDS rounds of diodes, each with a detailed route of
# its own (20 to 40 minutes, see flow/antennas.tcl). The repair rounds run
# none, since the next round's edits carry the diodes for what they leave;
# the last round runs them until no net breaks the rules.
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
for { set round 1 } { $antenna_nets > 0 && $round <= $::env(ECO_ANTENNA_ROUNDS) } { incr round } {
  add_antenna_diodes $report_dir/eco_antennas.rpt
  route_detail
  set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
}

# CHECKS
# Timing on sign-off's parasitics of the routed database. Nets that the ECO
# added have none, and rerouted ones keep their old figures.
global_connect
check_supplies
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
report_timing_summary $report_dir/5_2_eco.rpt
set markers [detailed_route_num_drvs]
puts "eco: $markers router markers, $antenna_nets antenna nets"
report_uncovered_guides $report_dir/5_2_eco_uncovered_guides.rpt
write_db $results_dir/5_2_eco.odb
write_def $results_dir/5_2_eco.def
if { ![design_is_routed] } {
  fail "some nets are not routed after the ECO"
}
if { $markers > 0 } {
  puts "FLOW-WARNING: $markers router markers, see $report_dir/5_2_eco_drc.rpt"
}
if { $antenna_nets > 0 } {
  puts "FLOW-WARNING: $antenna_nets nets break the antenna rules, see $report_dir/eco_antennas.rpt"
}
