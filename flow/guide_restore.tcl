# DETOURED GUIDES
# The incremental global route of a repair round lays a net it takes up
# around whatever it finds congested: in the strip's first round with
# antenna diodes (strip-6) 237 of the 594 nets that got new guides got guides
# over 1.5 times as long as before, among them SRAM read data nets and a
# pix_clk trunk net that went from about 1 mm to 3.5 to 4.6 mm, and
# sign-off's extraction of the routed round read -1.37 ns at ss where the
# round's own view read -0.05 ns. So each round snapshots the guides and the
# pins of every net before its edits, and a net that ends the round with the
# pins it had (diodes aside) and guides more than guide_detour times as long (plus 50 um)
# gets its old guides back. The incremental route also reroutes nets that
# the round did not take up, where they cross congested gcells, and takes up
# their wires, so every net is compared. The detailed router mends a guide
# that misses a pin of a cell that moved.
set guide_detour 1.5
proc guide_length { guides } {
  set sum 0
  foreach guide $guides {
    set box [$guide getBox]
    set sum [expr { $sum + [$box dx] + [$box dy] }]
  }
  return $sum
}
# A net's pins other than antenna diodes: a round puts its diodes on the
# long nets, and strip-8's first round still let the router detour 59 nets,
# among them net10763 (1.1 to 3.1 mm of guides) and a pix_clk trunk net,
# whose only new pins were diodes. A diode stands beside the gate it
# guards, inside the gate's old guides or next to them.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match *__diode_* [[$inst getMaster] getName]] } {
      continue
    }
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
proc snapshot_guides {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set snapshot [$net getName] [list [net_pins $net] [guide_length [$net getGuides]] $guides]
  }
  return $snapshot
}
proc restore_detoured_guides { snapshot names } {
  global guide_detour
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set restored 0
  set saved_length 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || ![dict exists $snapshot $name] } {
      continue
    }
    lassign [dict get $snapshot $name] pins length guides
    if { [llength $guides] == 0 || $pins != [net_pins $net] } {
      continue
    }
    set new_length [guide_length [$net getGuides]]
    if { $new_length <= $guide_detour * $length + 50 * $dbu } {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $term
    }
    incr restored
    set saved_length [expr { $saved_length + $new_length - $length }]
  }
  puts [format "guides: %d detoured nets given their old guides back, %.0f um of guides saved" $restored \
    [expr { double($saved_length) / $dbu }]]
  return $restored
}
