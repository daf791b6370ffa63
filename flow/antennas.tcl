# ANTENNA DIODES
# After a detailed route, repair_antennas left the router most of the design
# to route again (23,415 markers in the first iteration after 746 diodes in
# the strip), so each of its rounds cost as much as the first route. Here a
# diode goes beside each violating gate pin, only the new diodes are
# legalized, and only the nets of cells that were added or moved lose their
# wires, as in the repair rounds. Even so, each detailed route on the routed
# block costs 20 to 40 minutes whatever it routes (pin access of the whole
# block, then 10 to 14 iterations from 11,000 to 18,000 markers in strip-5),
# so the repair rounds put their diodes in with their own edits and share
# their route, and only the last round routes again for diodes alone.
# Above its first step, the kit's rule for a metal's side area allows 400
# more per um2 of diode area, and a via's rule 36 more, from 2,609 and 6.81.
# A pin gets as many diode_2s (0.4347 um2) as its worst ratio asks for,
# counting the diode area its net already has.
proc diodes_for { ratio required kind } {
  if { $kind == "Side" } {
    set base 2609.0
    set slope 400.0
  } else {
    set base 6.81
    set slope 36.0
  }
  set existing [expr { $required < $base ? 0.0 : 0.0225 + ($required - $base) / $slope }]
  set needed [expr { 0.0225 + ($ratio - $base) / $slope }]
  return [expr { min(16, max(1, int(ceil(($needed - $existing) / 0.4347)))) }]
}

proc violating_pins { report } {
  set found [dict create]
  set net ""
  set pin ""
  set ratio 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      continue
    }
    if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [regexp {area ratio:\s+([0-9.]+)} $line -> ratio] } {
      continue
    }
    if { [regexp {Required ratio:\s+([0-9.]+) \((Side|Gate) area\) \(VIOLATED\)} $line -> required kind] } {
      set count [diodes_for $ratio $required $kind]
      if { ![dict exists $found $pin] || [lindex [dict get $found $pin] 1] < $count } {
        dict set found $pin [list $net $count]
      }
    }
  }
  close $file
  return $found
}

proc find_by_name { kind name } {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if { $found == "NULL" } {
    set found [$block find$kind [string map {\\ ""} $name]]
  }
  return $found
}

# A diode_2 beside the cell of each pin that the report names, on the net
# that the pin is on now, placed at the cell's origin for legalisation.
# A repair round reads the report of its routed input and edits the netlist
# before the diodes go in: a pin whose cell the repair removed, or left
# open, is counted and skipped there (strict 0); the rounds after a route
# read a fresh report, so such a pin stops them (strict 1).
proc insert_antenna_diodes { report strict } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes {}
  set index 0
  set gone 0
  dict for { pin entry } [violating_pins $report] {
    lassign $entry net_name count
    set cut [string last / $pin]
    set inst [find_by_name Inst [string range $pin 0 [expr { $cut - 1 }]]]
    set net "NULL"
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
      if { $iterm != "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" } {
      if { $strict } {
        fail "antenna report names $pin on $net_name, which is not in the database"
      }
      incr gone
      continue
    }
    for { set added 0 } { $added < $count } { incr added } {
      while { [$block findInst antenna_eco_$index] != "NULL" } {
        incr index
      }
      set diode [odb::dbInst_create $block $master antenna_eco_$index]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $diode
    }
  }
  if { $gone > 0 } {
    puts "antennas: $gone pins of $report are no longer in the netlist, no diode for them"
  }
  return $diodes
}

proc add_antenna_diodes { report } {
  set block [ord::get_db_block]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }

  # The incremental global router can stop with GRT-0183 on nets with a
  # non-default rule, so the trunk's rules are off until it ends.
  set saved_rules {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      lappend saved_rules [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
  global_route -start_incremental
  set diodes [insert_antenna_diodes $report 1]

  # Only the new diodes move; tie cells stay free for their padding.
  set kept {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before [$inst getName]] \
      && ![string match *__conb_* [[$inst getMaster] getName]] } {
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

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == [list {*}[$inst getLocation] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for { name net } $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  foreach entry $saved_rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  puts "antennas: [llength $diodes] diodes, [dict size $touched] nets to route again"
  return [llength $diodes]
}
