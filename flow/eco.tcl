source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# Sign-off's own extraction of this database, slow corner with maximum RC
# and fast corner with minimum RC.
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/ss_100C_1v60.spef
read_spef -corner fast $spef_dir/ff_n40C_1v95.spef
proc report_electrical { file } {
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}
report_timing_summary $report_dir/5_2_eco_before.rpt
report_electrical $report_dir/5_2_eco_before_electrical.rpt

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
# The margins cover the rerouted nets only, since every other net keeps the
# parasitics sign-off extracted.
set saved_rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend saved_rules [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells the repair left alone are locked, so that legalisation moves only
# new and resized ones. Tie cells stay free, since a new cell beside a locked
# one broke its padding (DPL-0033 in route-5).
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] == "PLACED" && ![string match *__conb_* [[$inst getMaster] getName]] } {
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
# old wires.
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
set changed_cells 0
dict for { name state } $cells_after {
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == $state } {
    continue
  }
  incr changed_cells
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
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
foreach entry $saved_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# Routing goes on in sessions of its own (flow/eco_route.tcl), since a
# detailed route that stops with DRT-1231 leaves the router's state behind,
# and a second one in the same session did not converge (4,929 markers
# after 47 iterations in a trial on route-4).
report_timing_summary $report_dir/5_2_eco_repair.rpt
report_electrical $report_dir/5_2_eco_repair_electrical.rpt
write_db $results_dir/5_2_eco_grt.odb
