source [file join [file dirname [info script]] common.tcl]
source $flow_dir/antennas.tcl
source $flow_dir/guide_restore.tcl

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
proc read_extraction {} {
  global spef_dir
  read_spef -corner slow $spef_dir/ss_100C_1v60.spef
  read_spef -corner fast $spef_dir/ff_n40C_1v95.spef
}
read_extraction
proc report_electrical { file } {
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}
report_timing_summary $report_dir/5_2_eco_before.rpt
report_electrical $report_dir/5_2_eco_before_electrical.rpt
set antenna_nets_before [check_antennas -report_file $report_dir/eco_antennas_before.rpt]
puts "eco: $antenna_nets_before nets break the antenna rules before the round"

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

# CLOCK BALANCE
# The tree stage balanced the pix_clk leaves on estimated wires, but the
# router lays parts of the trunk on met2 in the spine, so on sign-off's
# extraction the padded leaves spread over 0.96 ns at ss (route-6). Each
# delay cell that the tree stage put ahead of a leaf is swapped for the
# slowest one that keeps its registers no later than the latest leaf without
# padding. Only the masters change, so the nets keep their extracted
# parasitics.
set balance_masters {
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks pix_clk]] {
  dict set clock_sinks [sta::sta_to_db_pin $pin] $pin
}
proc sinks_below { net } {
  global clock_sinks
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [dict exists $clock_sinks $iterm] } {
      lappend found $iterm
      continue
    }
    if { ![regexp {__(clkbuf|clkdlybuf4s\d+|buf|s?dlclkp)_\d+$} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set found [concat $found [sinks_below [$output getNet]]]
      }
    }
  }
  return $found
}
proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e6 }]
}
proc latest_arrival { iterms } {
  global clock_sinks
  set latest 0.0
  foreach iterm $iterms {
    set arrival [get_property [dict get $clock_sinks $iterm] arrival_max_rise]
    if { [finite $arrival] } {
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return $latest
}
set pads {}
set padded [dict create]
foreach inst [$block getInsts] {
  if { [string match clock_balance_* [$inst getName]] \
    && [lsearch $balance_masters [[$inst getMaster] getName]] >= 0 } {
    set below [sinks_below [[$inst findITerm X] getNet]]
    if { [llength $below] > 0 } {
      lappend pads [list $inst $below]
      foreach iterm $below {
        dict set padded $iterm 1
      }
    }
  }
}
set target 0.0
set earliest 1e9
set latest 0.0
dict for { iterm pin } $clock_sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![finite $arrival] } {
    continue
  }
  set earliest [expr { min($earliest, $arrival) }]
  set latest [expr { max($latest, $arrival) }]
  if { ![dict exists $padded $iterm] } {
    set target [expr { max($target, $arrival) }]
  }
}
puts [format "eco: pix_clk at ss from %.3f to %.3f ns before balancing, latest leaf without padding %.3f ns" \
  $earliest $latest $target]
proc balance { entries masters } {
  global target
  set swapped 0
  foreach entry $entries {
    lassign $entry inst below
    set cell [get_cells [$inst getName]]
    set original [[$inst getMaster] getName]
    set best ""
    set best_latest 0.0
    set fastest ""
    set fastest_latest 1e9
    foreach master $masters {
      replace_cell $cell $master
      set latest [latest_arrival $below]
      if { $latest <= $target + 0.02 && ($best == "" || $latest > $best_latest) } {
        set best $master
        set best_latest $latest
      }
      if { $latest < $fastest_latest } {
        set fastest $master
        set fastest_latest $latest
      }
    }
    if { $best == "" } {
      set best $fastest
    }
    replace_cell $cell $best
    if { $best != $original } {
      incr swapped
    }
  }
  return $swapped
}

# A gated tree that comes early as a whole (the cfg_sync front gate's clone
# in route-6, 0.67 ns ahead of the latest leaf) has no delay cell of its
# own; its root buffer is given a weaker drive instead. It drives buffers
# only, so no clock pin sees the slower edge.
set roots {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_0_* [$inst getName]] \
    && [[$inst getMaster] getName] == "sky130_fd_sc_hd__clkbuf_16" } {
    set below [sinks_below [[$inst findITerm X] getNet]]
    if { [llength $below] > 0 } {
      lappend roots [list $inst $below]
    }
  }
}
set swapped [balance $pads $balance_masters]
incr swapped [balance $roots {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}]
incr swapped [balance $pads $balance_masters]
set earliest 1e9
set latest 0.0
dict for { iterm pin } $clock_sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![finite $arrival] } {
    continue
  }
  set earliest [expr { min($earliest, $arrival) }]
  set latest [expr { max($latest, $arrival) }]
}
puts [format "eco: %d swaps among %d delay cells and %d tree roots, pix_clk at ss from %.3f to %.3f ns" \
  $swapped [llength $pads] [llength $roots] $earliest $latest]

# REPAIR
# The margins cover the rerouted nets only, since every other net keeps the
# parasitics sign-off extracted. The placement estimate goes in first and
# the extraction is read over it, so that the repair estimates each net it
# changes from its Steiner tree: with the extraction alone it took a changed
# net as having no wire (EST-0027), and strip-6's first round put clones
# 1.3 mm from their driver and a clkbuf_1 on 232 fF. The extraction replaces
# the estimate on every net it holds. Both come after the clock balance,
# since the estimator stops the repair (EST-0104, inconsistent parasitics
# state) when cells were swapped with it in place.
estimate_parasitics -placement
read_extraction
set saved_rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend saved_rules [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
set guides_before [snapshot_guides]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# No buffer removal: merging the two nets' global routes of a removed
# buffer stopped the base's first round with GRT-0703 (no segment at the
# pin position), since the routes come from guides of a routed database.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# ANTENNA DIODES
# Diodes for the input's antenna faults (flow/antennas.tcl) go in as new
# cells of the round, so that its route serves them too.
set diodes [insert_antenna_diodes $report_dir/eco_antennas_before.rpt 0]
puts "eco: [llength $diodes] antenna diodes"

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
  # A diode has one pin, on li1 beside its cell, and the antenna rounds
  # route only its own net: its neighbours keep their wires.
  if { [string match antenna_eco_* $name] } {
    continue
  }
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
# Every net, not only those taken up: the router also reroutes nets
# through congested gcells and takes up their wires (net10763 and
# u_phasor_ram0.macro_read_data[22] in strip-7's first round, 1.0 to 3.1 and
# 3.9 mm of guides, a buf_12 then on 0.433 pF).
restore_detoured_guides $guides_before [dict keys $guides_before]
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
