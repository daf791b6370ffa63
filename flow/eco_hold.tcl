source [file join [file dirname [info script]] common.tcl]
source $flow_dir/guide_restore.tcl

# HOLD PATCH
# An ECO round on sign-off's extraction of the clock round's routed database
# for hold paths that the repair rounds leave within a few picoseconds of
# zero. The flow's view and sign-off's differ by that much: on route-14's
# extraction the flow read +0.003 ns on hresetn to
# u_cfg_sync.u_hclk_reset_sync.meta_q/D at ff in the test modes, and
# sign-off read -0.0007 ns. Each path under ECO_HOLD_PATCH gets the next
# slower delay cell of the same footprint in place of one already on its
# data path, if that keeps setup at ss within the clock round's margin.
# No cell moves, so only the swapped cells' nets are routed again
# (flow/eco_route.tcl follows, as in the other rounds).

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
report_timing_summary $report_dir/5_2_eco_before.rpt

set patch_margin $::env(ECO_HOLD_PATCH)
set setup_margin $::env(ECO_SETUP_MARGIN)
# The delay cells of one footprint (3.68 x 2.72 um), fastest first.
set ladder {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

proc state_text {} {
  return [format "setup WNS %.4f ns, hold WNS %.4f ns" [worst_slack -max] [worst_slack -min]]
}
puts "hold patch: before, [state_text]"

set guides_before [snapshot_guides]
global_route -start_incremental

set touched_nets [dict create]
set swaps 0
# The paths are read out first: a slack query updates the timing, which
# frees the path objects (signal 11 in a first version).
set targets {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $patch_margin] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      set cell [get_cells -of_objects $pin]
      if { [lsearch $ladder [get_property $cell ref_name]] >= 0 } {
        lappend cells [get_full_name $cell]
      }
    }
  }
  lappend targets [list [get_full_name [get_property $path endpoint]] $cells]
}
puts "hold patch: [llength $targets] endpoints under $patch_margin ns"
foreach target $targets {
  lassign $target endpoint cells
  set endpoint_pin [get_pins $endpoint]
  set before [get_property $endpoint_pin slack_min]
  if { $before >= $patch_margin } {
    continue
  }
  set done 0
  foreach cell_name $cells {
    set cell [get_cells $cell_name]
    set original [get_property $cell ref_name]
    # The flow places the hresetn synchronizer's delay cell dont_touch, so
    # that repair keeps it; this round may swap it and keeps the mark.
    set inst [$block findInst $cell_name]
    set kept_mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set index [lsearch $ladder $original]
    set wns_before [worst_slack -max]
    set good $original
    set good_slack $before
    foreach master [lrange $ladder [expr { $index + 1 }] end] {
      replace_cell $cell $master
      set after [get_property $endpoint_pin slack_min]
      if { $after <= $good_slack || [worst_slack -max] < min($wns_before, $setup_margin) } {
        break
      }
      set good $master
      set good_slack $after
      if { $after >= $patch_margin } {
        break
      }
    }
    replace_cell $cell $good
    $inst setDoNotTouch $kept_mark
    if { $good == $original } {
      continue
    }
    puts [format "hold patch: %s, %s from %s to %s, %.4f to %.4f ns, %s" $endpoint $cell_name \
      $original $good $before $good_slack [state_text]]
    set done 1
    incr swaps
    foreach iterm [[$block findInst $cell_name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] 1
      }
    }
    break
  }
  if { !$done } {
    puts [format "hold patch: %s at %.4f ns has no delay cell on its path that helps" $endpoint $before]
  }
}

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
# As in the clock round: a net that keeps its pins keeps its old guides
# unless the new ones are no more than 50 um longer.
set guide_detour 1.0
restore_detoured_guides $guides_before [dict keys $guides_before]
puts "hold patch: $swaps delay cells swapped, [dict size $touched_nets] nets to route again, after, [state_text] (new wires estimated as none)"
report_timing_summary $report_dir/5_2_eco_repair.rpt
write_db $results_dir/5_2_eco_grt.odb
