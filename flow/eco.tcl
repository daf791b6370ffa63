source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, with the platform's rules at both corners.
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::results_dir 5_2_eco.spef]
  write_spef $spef
  read_spef $spef
}
extract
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
# Slew and capacitance first, on the extracted wires, then setup and hold.
set saved_rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend saved_rules [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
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
set cells_after [cell_state]
set touched [dict create]
dict for { name state } $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $state } {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for { name pins } [net_state] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
foreach entry $saved_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

proc route_detail {} {
  detailed_route -output_drc $::report_dir/5_2_eco_drc.rpt -verbose 1
}
route_detail
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
for { set round 1 } { $antenna_nets > 0 && $round <= 3 } { incr round } {
  without_routing_rules { repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 }
  route_detail
  set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
}

# CHECKS
global_connect
check_supplies
extract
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
