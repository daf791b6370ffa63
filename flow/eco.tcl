source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# Extracted from the routed wires with the platform's nominal rules, at both
# corners. Sign-off extracts the slow corner with maximum RC, which read
# route-3 0.16 ns worse in setup and found 493 slew misses where these rules
# found 59, so the repair below keeps margins for the difference.
read_spef $results_dir/5_route.spef
report_timing_summary $report_dir/5_2_eco_before.rpt

# SNAPSHOT
# Each cell's master and place, and each net's pins, so that only what the
# repair touched is placed and routed again.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set cells_before [cell_state]
set nets_before [net_state]

# REPAIR
# Slew and capacitance first, then setup and hold.
set saved_rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend saved_rules [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells the repair left alone are locked, so that legalisation moves only
# new and resized ones.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF TOUCHED NETS
# Nets of new, resized and moved cells and of their neighbours in the row are
# routed again: a kept cell beside a new one can lose its pin access to the
# old wires, and the router then stops (DRT-1231).
proc add_nets { touched inst } {
  upvar 1 $touched nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] 1
    }
  }
}
set bin_dbu [expr { 10 * [$block getDbUnitsPerMicron] }]
set bins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[$box yMin],[expr { [$box xMin] / $bin_dbu }]" $inst
}
set cells_after [cell_state]
set touched [dict create]
set margin [expr { 3 * [$block getDbUnitsPerMicron] }]
dict for { name state } $cells_after {
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == $state } {
    continue
  }
  set inst [$block findInst $name]
  add_nets touched $inst
  set box [$inst getBBox]
  for { set bin [expr { ([$box xMin] - $margin) / $bin_dbu }] } { $bin <= ([$box xMax] + $margin) / $bin_dbu } { incr bin } {
    if { ![dict exists $bins "[$box yMin],$bin"] } {
      continue
    }
    foreach other [dict get $bins "[$box yMin],$bin"] {
      set other_box [$other getBBox]
      if { [$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin } {
        add_nets touched $other
      }
    }
  }
}
dict for { name pins } [net_state] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set touched $name 1
  }
}
proc destroy_wires { names } {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $touched]
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
foreach entry $saved_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# A pin that still has no access point gets its instance's nets routed again,
# up to five times.
proc route_detail {} {
  detailed_route -output_drc $::report_dir/5_2_eco_drc.rpt -verbose 1
}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { route_detail } message] } {
    break
  }
  if { $attempt >= 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name] } {
    fail "detailed routing stopped: $message"
  }
  set inst [$block findInst [string map {\\ ""} $inst_name]]
  if { $inst == "NULL" } {
    fail "detailed routing stopped on $inst_name, which is not in the database"
  }
  set names [dict create]
  add_nets names $inst
  puts "eco: no access to $inst_name/$pin_name, routing [dict size $names] nets again"
  without_routing_rules {
    global_route -start_incremental
    destroy_wires [dict keys $names]
    global_route -end_incremental
  }
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
for { set round 1 } { $antenna_nets > 0 && $round <= 3 } { incr round } {
  without_routing_rules { repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 }
  route_detail
  set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
}

# CHECKS
# Nets the ECO touched carry estimated parasitics from here on.
global_connect
check_supplies
report_timing_summary $report_dir/5_2_eco.rpt
set markers [detailed_route_num_drvs]
puts "eco: $markers router markers, $antenna_nets antenna nets"
write_db $results_dir/5_2_eco.odb
if { ![design_is_routed] } {
  fail "some nets are not routed after the ECO"
}
if { $markers > 0 } {
  puts "FLOW-WARNING: $markers router markers, see $report_dir/5_2_eco_drc.rpt"
}
if { $antenna_nets > 0 } {
  puts "FLOW-WARNING: $antenna_nets nets break the antenna rules, see $report_dir/eco_antennas.rpt"
}
