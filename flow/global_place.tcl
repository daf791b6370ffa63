source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/1_floorplan.odb
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# AHB SLAVE
# The hclk registers and the logic that feeds them are gathered beside the AHB
# pins in the southwest corner. Left free, the shadow registers follow the
# active configuration north, and the read path crossed 0.8 mm of the core
# twice (route-4). The shadow set reaches the active set under a 12 ns bound.
# A placement region for them made the placer diverge (GPL-0305), and the
# placer resizes cells, so they are found and moved after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set members [dict create]
set pending {}
foreach cell [all_registers -clock hclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  dict set members [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "D" } {
      lappend pending $iterm
    }
  }
}
while { [llength $pending] > 0 } {
  set iterm [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$iterm getNet]
  if { $net == "NULL" || [$net isSpecial] } {
    continue
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential] \
      || [string match *dlclkp* [$master getName]] || [string match *conb* [$master getName]] } {
      continue
    }
    dict set members [$inst getName] $inst
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend pending $input
      }
    }
  }
}

# Members keep their order in x and in y, spread evenly over the box by rank.
set core [$block getCoreArea]
set box_x [expr { round($::env(AHB_BOX_WIDTH) * $dbu) }]
set box_y [expr { round($::env(AHB_BOX_HEIGHT) * $dbu) }]
set by_x {}
set by_y {}
set member_area 0
dict for { name inst } $members {
  lassign [$inst getLocation] x y
  lappend by_x [list $inst $x]
  lappend by_y [list $inst $y]
  set member_area [expr { $member_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
}
set count [dict size $members]
set rank 0
foreach entry [lsort -integer -index 1 $by_x] {
  set inst [lindex $entry 0]
  set new_x([$inst getName]) [expr { [$core xMin] + round(($rank + 0.5) / $count * ($box_x - [[$inst getMaster] getWidth])) }]
  incr rank
}
set rank 0
foreach entry [lsort -integer -index 1 $by_y] {
  set inst [lindex $entry 0]
  $inst setLocation $new_x([$inst getName]) \
    [expr { [$core yMin] + round(($rank + 0.5) / $count * ($box_y - [[$inst getMaster] getHeight])) }]
  incr rank
}
puts [format "ahb slave: %d cells of %.0f um2 moved into %.0f x %.0f um" $count \
  [expr { $member_area / $dbu / $dbu }] $::env(AHB_BOX_WIDTH) $::env(AHB_BOX_HEIGHT)]

# SCAN
source [file join [file dirname [info script]] scan_stitch.tcl]
check_constraints

estimate_parasitics -placement
report_timing_summary $report_dir/3_1_gpl.rpt
write_db $results_dir/3_1_gpl.odb
write_verilog $results_dir/$design.scan.v
