source [file join [file dirname [info script]] common.tcl]
source $flow_dir/antennas.tcl
source $flow_dir/guide_restore.tcl

# CLOCK ROUND
# An ECO round on sign-off's extraction of the routed database for what the
# repair rounds (flow/eco.tcl) leave: the skew between the launch and the
# capture clock of the worst setup paths, clock leaves whose registers lie
# far apart, and slew on nets that the last repair round rerouted. It runs
# no clock balance and no setup or hold repair, so it keeps the skew that
# it chooses. Detailed routing follows in flow/eco_route.tcl, as in the
# repair rounds.

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/ss_100C_1v60.spef
read_spef -corner fast $spef_dir/ff_n40C_1v95.spef
report_timing_summary $report_dir/5_2_eco_before.rpt
sta::redirect_file_begin $report_dir/5_2_eco_before_electrical.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set antenna_nets_before [check_antennas -report_file $report_dir/eco_antennas_before.rpt]
puts "clock round: $antenna_nets_before nets break the antenna rules before the round"

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e6 }]
}

proc pix_clk_spread {} {
  set earliest 1e9
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks pix_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if { [finite $arrival] } {
      set earliest [expr { min($earliest, $arrival) }]
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return [list $earliest $latest]
}

# Setup at ss, hold at both corners, and the pix_clk register skew at ss.
proc timing_state {} {
  lassign [pix_clk_spread] earliest latest
  return [dict create wns [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min] \
    skew [expr { $latest - $earliest }] latest $latest]
}

proc state_text { state } {
  return [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, pix_clk %.3f ns latest with %.3f ns skew at ss" \
    [dict get $state wns] [dict get $state tns] [dict get $state hold] [dict get $state latest] [dict get $state skew]]
}

set touched_nets [dict create]
set free_insts {}
proc touch_inst { inst } {
  global touched_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] 1
    }
  }
}

set start_state [timing_state]
puts "clock round: before, [state_text $start_state]"

# Every edit below happens inside the incremental global route, which then
# sees each net whose pins change.
set guides_before [snapshot_guides]
global_route -start_incremental

# BUFFER CHAINS
# repair_timing can string buffers in series, each driving only the next,
# in a small patch of the core: route-13's first repair round put 19 buf_2
# (rebuffer16695 to rebuffer16713) within 51 um ahead of two earlier
# buffers on the path from _29631_/Y to u_lattice.stage3_pair_sum_q[32],
# 3.87 ns for the 21, and sign-off's extraction of its second round read
# -0.235 ns there; strip-11's second round had 15 (rebuffer13090 on) within
# 26 um, 2.48 ns, at -0.008 ns. Such a chain repeats no wire and isolates
# no load but its last one. A chain of at least ECO_CHAIN_LENGTH buffers
# whose cells lie within ECO_CHAIN_SPAN (half-perimeter) and whose end
# misses the setup margin keeps its last buffer, now fed by the chain's
# input net, and loses the rest. A repeater chain on a long wire spaces
# its buffers hundreds of micrometres apart, so the span keeps it.
proc chain_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__buf_\d+$} [[$inst getMaster] getName]]
}
proc chain_next { inst } {
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" || [$net getSigType] == "CLOCK" || [llength [$net getITerms]] != 2
    || [llength [$net getBTerms]] != 0 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] != $inst && [chain_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] == "A" } {
      return [$iterm getInst]
    }
  }
  return ""
}
set chain_length $::env(ECO_CHAIN_LENGTH)
set chain_span [expr { round($::env(ECO_CHAIN_SPAN) * $dbu) }]
set fed [dict create]
foreach inst [$block getInsts] {
  if { [chain_buffer $inst] } {
    set next [chain_next $inst]
    if { $next != "" } {
      dict set fed [$next getName] 1
    }
  }
}
set chains {}
foreach inst [$block getInsts] {
  if { ![chain_buffer $inst] || [dict exists $fed [$inst getName]] } {
    continue
  }
  set chain [list $inst]
  while { [set next [chain_next [lindex $chain end]]] != "" } {
    lappend chain $next
  }
  if { [llength $chain] < $chain_length } {
    continue
  }
  set xs [lmap cell $chain { lindex [$cell getLocation] 0 }]
  set ys [lmap cell $chain { lindex [$cell getLocation] 1 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set slack [get_property [get_pins [[lindex $chain end] getName]/X] slack_max]
  if { $span > $chain_span || ![finite $slack] || $slack >= $::env(ECO_SETUP_MARGIN) } {
    continue
  }
  lappend chains $chain
  puts [format "clock round: chain of %d buffers from %s to %s within %.0f um, %.3f ns at its end" [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName] [expr { double($span) / $dbu }] $slack]
}
set chain_cells 0
set removed {}
foreach chain $chains {
  set input_net [[[lindex $chain 0] findITerm A] getNet]
  set last_input [[lindex $chain end] findITerm A]
  $last_input disconnect
  $last_input connect $input_net
  dict set touched_nets [$input_net getName] 1
  foreach inst [lrange $chain 0 end-1] {
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    lappend removed [$inst getName] [$output_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr chain_cells
  }
}
# The routing session reads sign-off's extraction again, which still names
# these cells and nets (flow/eco_route.tcl).
set file [open $results_dir/eco_removed.txt w]
puts $file [join $removed \n]
close $file
if { [llength $chains] > 0 } {
  puts "clock round: $chain_cells chain buffers removed, [state_text [timing_state]] (new wires estimated as none)"
}

# CLOCK SKEW OF THE WORST SETUP PATHS
# The clock balance of the repair rounds weakens whole gated trees and
# pads leaves without looking at the paths between them: in route-6 it gave
# the cfg_sync back-gate clone's root a clkbuf_8, which delays the launch of
# the worst setup path by 0.08 ns. For each of the worst paths, the balance
# cells on the launch clock alone are tried faster and those on the capture
# clock alone slower. A swap stays if it improves setup at ss, keeps hold
# at both corners no worse than its margin, and keeps the pix_clk skew
# within its limit.
set ladders {
  delay {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
         sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
  root {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
proc ladder_of { inst } {
  global ladders
  set master [[$inst getMaster] getName]
  if { [string match clock_balance_* [$inst getName]] && [lsearch [dict get $ladders delay] $master] >= 0 } {
    return [dict get $ladders delay]
  }
  if { [string match clkbuf_0_* [$inst getName]] && [lsearch [dict get $ladders root] $master] >= 0 } {
    return [dict get $ladders root]
  }
  return {}
}

# The clock cells from a register's clock pin up to the port.
proc clock_cells { iterm } {
  set cells {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set iterm $input
  }
  return $cells
}

proc register_clock_pin { inst } {
  foreach name {CLK CLK_N GATE GATE_N} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

set skew_limit $::env(ECO_SKEW_LIMIT)
set hold_floor $::env(ECO_HOLD_FLOOR)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
# Swaps go on until setup has this margin, since the round's own routing
# moves the slack by a few picoseconds: a first version that stopped at
# zero left route-6 at +0.002 ns in its own view and +0.0002 ns at sign-off.
set setup_margin $::env(ECO_SETUP_MARGIN)
set swaps 0
for { set round 1 } { $round <= 10 } { incr round } {
  set state [timing_state]
  if { [dict get $state wns] >= $setup_margin } {
    break
  }
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if { [get_property $path slack] >= $setup_margin } {
      continue
    }
    # Paths from or to a port have one clock cell list only.
    if { [catch { set start [sta::sta_to_db_pin [get_property $path startpoint]]
      set end_inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst] }] } {
      continue
    }
    if { $start == "NULL" || [register_clock_pin $end_inst] == "NULL" } {
      continue
    }
    set launch [clock_cells $start]
    set capture [clock_cells [register_clock_pin $end_inst]]
    foreach inst $launch {
      if { [lsearch $capture $inst] < 0 && [llength [ladder_of $inst]] > 0 } {
        dict set candidates [$inst getName] faster
      }
    }
    foreach inst $capture {
      if { [lsearch $launch $inst] < 0 && [llength [ladder_of $inst]] > 0 } {
        dict set candidates [$inst getName] slower
      }
    }
  }
  set hold_limit [expr { min([dict get $state hold], $hold_floor) }]
  set skew_cap [expr { max([dict get $state skew], $skew_limit) }]
  # The latest pix_clk leaf stays within the specification's insertion
  # delay: route-13's round, bounded in skew only, took it from 3.732 to
  # 3.842 ns with a slower root on the capture side of its worst path.
  set insertion_cap [expr { max([dict get $state latest], $insertion_limit) }]
  set best {}
  dict for { name direction } $candidates {
    set inst [$block findInst $name]
    set ladder [ladder_of $inst]
    set original [[$inst getMaster] getName]
    set index [lsearch $ladder $original]
    set trials [expr { $direction == "faster" ? [lrange $ladder [expr { $index + 1 }] end] : [lrange $ladder 0 [expr { $index - 1 }]] }]
    foreach master $trials {
      replace_cell [get_cells $name] $master
      set trial [timing_state]
      if { [dict get $trial hold] >= $hold_limit && [dict get $trial skew] <= $skew_cap
        && [dict get $trial latest] <= $insertion_cap
        && ([dict get $trial wns] > [dict get $state wns] + 0.002
          || ([dict get $trial wns] >= [dict get $state wns] && [dict get $trial tns] > [dict get $state tns] + 0.002)) } {
        if { $best == {} || [dict get $trial wns] > [dict get [lindex $best 2] wns] + 0.002
          || ([dict get $trial wns] >= [dict get [lindex $best 2] wns] - 0.002
            && [dict get $trial tns] > [dict get [lindex $best 2] tns]) } {
          set best [list $name $master $trial $original]
        }
      }
    }
    replace_cell [get_cells $name] $original
  }
  if { $best == {} } {
    puts "clock round: skew round $round, [dict size $candidates] clock cells tried, none helps"
    break
  }
  lassign $best name master trial original
  replace_cell [get_cells $name] $master
  touch_inst [$block findInst $name]
  lappend free_insts [$block findInst $name]
  incr swaps
  puts "clock round: skew round $round, $name from $original to $master, [state_text $trial]"
}

# LEAF SPLIT
# A leaf whose registers lie far apart has a long net and a slow edge at
# its far registers: in route-6 one clkbuf_16 drove 14 registers over
# 560 x 680 um, 4.2 mm of wire, and the edge took 337 ps at tt against the
# limit of 150 ps. Such a leaf is cut at the median of its longer side
# until each part spans no more than the limit; the part with the most pins
# stays on the leaf buffer, and every other part gets a copy of that buffer
# beside it, fed from the same net, so that its wire serves that part alone.
set leaf_slew $::env(ECO_LEAF_SLEW)
set leaf_span [expr { round($::env(ECO_LEAF_SPAN) * $dbu) }]
proc split_span { sinks } {
  global leaf_span
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { max($width, $height) <= $leaf_span } {
    return [list $sinks]
  }
  # The cut lies in the widest gap between neighbouring sinks along the
  # longer side, so that a far register is not kept with the near ones.
  set index [expr { $width >= $height ? 1 : 2 }]
  set values [expr { $width >= $height ? $xs : $ys }]
  set cut [lindex $values 1]
  set gap -1
  for { set i 1 } { $i < [llength $values] } { incr i } {
    set here [expr { [lindex $values $i] - [lindex $values [expr { $i - 1 }]] }]
    if { $here > $gap } {
      set gap $here
      set cut [lindex $values $i]
    }
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if { [lindex $sink $index] < $cut } {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  return [concat [split_span $low] [split_span $high]]
}

set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if { [finite $slew] && $slew > $leaf_slew } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getName] [expr { max($slew, [expr { [dict exists $leaves [$net getName]] ? [dict get $leaves [$net getName]] : 0.0 }]) }]
  }
}
set clones 0
dict for { name slew } $leaves {
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { $driver == "" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]] } {
    puts "clock round: leaf $name ([format %.3f $slew] ns at ss) has no clock buffer as driver and stays"
    continue
  }
  set parts [lsort -decreasing -command { apply { { a b } { expr { [llength $a] - [llength $b] } } } } [split_span $sinks]]
  if { [llength $parts] < 2 } {
    puts "clock round: leaf $name ([format %.3f $slew] ns at ss) spans no more than the limit and stays"
    continue
  }
  set leaf_inst [$driver getInst]
  set input_net [[$leaf_inst findITerm A] getNet]
  dict set touched_nets $name 1
  dict set touched_nets [$input_net getName] 1
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$leaf_inst getMaster] [$leaf_inst getName]_split$index]
    if { $clone == "NULL" } {
      fail "instance [$leaf_inst getName]_split$index exists already"
    }
    # The copy stands beside the leaf buffer, so that the net feeding both
    # gains no wire. A part farther than the span gets a second copy at its
    # own centre, driven by the first, so that its registers see a short
    # wire. With the first copy alone, the pixel-reset synchronizer, 0.9 mm
    # away, still saw 219 ps at tt; with the copy at the part's centre
    # instead, the tap's net took the long wire and its other leaves came
    # late enough to break setup by 0.61 ns and hold by 0.22 ns (route-6,
    # first and second versions of this round).
    # The far part's second copy is one stage more than the leaf, so where
    # the balance put a delay cell ahead of the leaf buffer, the first copy
    # takes its clock ahead of that cell. Fed behind it, the synchronizer
    # came 0.11 ns after every other register, at 3.897 ns (route-6, this
    # round before this change).
    lassign [$leaf_inst getLocation] x y
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set part_x [expr { $sum_x / [llength $part] }]
    set part_y [expr { $sum_y / [llength $part] }]
    set is_far [expr { abs($part_x - $x) + abs($part_y - $y) > $leaf_span }]
    set feed_net $input_net
    if { $is_far } {
      foreach iterm [$input_net getITerms] {
        if { [$iterm isOutputSignal] && [string match clock_balance_* [[$iterm getInst] getName]] } {
          set feed_net [[[$iterm getInst] findITerm A] getNet]
          dict set touched_nets [$feed_net getName] 1
        }
      }
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $feed_net
    set clone_net [odb::dbNet_create $block ${name}_split$index]
    $clone_net setSigType CLOCK
    [$clone findITerm X] connect $clone_net
    set part_net $clone_net
    if { $is_far } {
      set far [odb::dbInst_create $block [$leaf_inst getMaster] [$leaf_inst getName]_split${index}_far]
      if { $far == "NULL" } {
        fail "instance [$leaf_inst getName]_split${index}_far exists already"
      }
      $far setLocation [expr { $part_x - [[$leaf_inst getMaster] getWidth] / 2 }] $part_y
      $far setPlacementStatus PLACED
      [$far findITerm A] connect $clone_net
      set part_net [odb::dbNet_create $block ${name}_split${index}_far]
      $part_net setSigType CLOCK
      [$far findITerm X] connect $part_net
      lappend free_insts $far
      dict set touched_nets [$part_net getName] 1
      incr clones
    }
    foreach sink $part {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $part_net
    }
    lappend free_insts $clone
    dict set touched_nets [$clone_net getName] 1
    incr clones
  }
  puts "clock round: leaf $name ([format %.3f $slew] ns at ss, [llength $sinks] pins) cut into [llength $parts] parts"
}

# SLEW
# The repair rounds reroute what they touch, and the new wires are only
# seen in the next round's extraction: in route-6 two nets rerouted by the
# third round went far around (net12432, a buf_6 to one register 459 um
# away, through 2,153 um of wire, 1.94 ns at ss). repair_design does not
# mend them, since it buffers on the pins' Steiner tree, which is short: in
# a trial of this round it found both nets and changed nothing. The first
# version of this round took such nets up to be routed again instead, and
# the router laid them on the same paths (2,153 um again). Here the driver
# of each net with a pin over its slew limit at ss is swapped, on sign-off's
# parasitics, for the weakest stronger cell of its kind that brings every
# pin of the net within the limit, or else the one that brings the worst
# pin down most.
proc net_worst_slew { net } {
  set worst 0.0
  set worst_limit 1e9
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if { [finite $fall] && (![finite $slew] || $fall > $slew) } {
      set slew $fall
    }
    if { [finite $slew] } {
      set worst [expr { max($worst, $slew) }]
    }
  }
  return $worst
}
set slew_limit $::env(ECO_SLEW_LIMIT)
set report_file $report_dir/5_2_eco_slew_violators.rpt
sta::redirect_file_begin $report_file
report_check_types -max_slew -violators
sta::redirect_file_end
set slew_nets [dict create]
set file [open $report_file]
foreach line [split [read $file] \n] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin != "" && ![string match *sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
close $file
# A diode far from every other pin of its net hangs at the end of a stub
# of its own: in route-6 ANTENNA_7765 stood 660 um west of the buf_16
# driving net1617, whose loads all lie 430 to 760 um east of it, and its
# pin took 1.80 ns at ss. A diode guards the gates of its whole net
# wherever it stands, so such a diode is moved beside the nearest other
# pin of the net, and the stub goes when the net is routed again. Taking
# it out instead broke the antenna rule on the net, and the router's
# antenna repair then stopped with signal 11 (route-6, clock round).
set diode_reach [expr { round($::env(ECO_DIODE_REACH) * $dbu) }]
set stranded 0
dict for { name flag } $slew_nets {
  set net [$block findNet $name]
  set diodes {}
  set others {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
      lappend diodes [list $iterm $x $y]
    } else {
      lappend others [list $x $y]
    }
  }
  foreach entry $diodes {
    lassign $entry iterm x y
    set nearest {}
    foreach other $others {
      set distance [expr { abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) }]
      if { $nearest == {} || $distance < [lindex $nearest 0] } {
        set nearest [list $distance {*}$other]
      }
    }
    if { $nearest != {} && [lindex $nearest 0] > $diode_reach } {
      set inst [$iterm getInst]
      puts [format "clock round: %s on %s stands %.0f um from the nearest other pin, moved beside it" [$inst getName] $name \
        [expr { double([lindex $nearest 0]) / $dbu }]]
      $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
      $inst setPlacementStatus PLACED
      lappend free_insts $inst
      dict set touched_nets $name 1
      incr stranded
    }
  }
}

set upsized 0
dict for { name flag } $slew_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set original [get_property $cell ref_name]
  set before [net_worst_slew $net]
  if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $original -> family drive] } {
    continue
  }
  set choice ""
  set choice_slew $before
  foreach strength {1 2 4 6 8 12 16} {
    if { $strength <= $drive || [get_lib_cells -quiet */${family}_$strength] == "" } {
      continue
    }
    replace_cell $cell ${family}_$strength
    set slew [net_worst_slew $net]
    if { $slew <= $slew_limit } {
      set choice ${family}_$strength
      set choice_slew $slew
      break
    }
    if { $slew < $choice_slew - 0.01 } {
      set choice ${family}_$strength
      set choice_slew $slew
    }
  }
  replace_cell $cell [expr { $choice == "" ? $original : $choice }]
  if { $choice != "" } {
    set inst [$block findInst [get_full_name $cell]]
    lappend free_insts $inst
    touch_inst $inst
    incr upsized
  }
  puts [format "clock round: %s, driver %s %s, worst slew at ss %.3f ns, %s" $name [get_full_name $cell] $original $before \
    [expr { $choice == "" ? "no stronger cell helps" : [format "%s gives %.3f ns" $choice $choice_slew] }]]
}

# ANTENNA DIODES
# As in the repair rounds, diodes for the input's antenna faults go in as
# new cells, so that the round's route serves them.
set diodes [insert_antenna_diodes $report_dir/eco_antennas_before.rpt 0]
foreach diode $diodes {
  lappend free_insts $diode
}
puts "clock round: [llength $diodes] antenna diodes"

# PLACEMENT
# Only the new and the resized cells may move.
set locations [dict create]
set kept {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch $free_insts $inst] < 0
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
set moved 0
foreach inst [$block getInsts] {
  if { [dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] != [$inst getLocation] } {
    touch_inst $inst
    incr moved
  }
}
foreach inst $free_insts {
  touch_inst $inst
}

# ROUTING
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
# Every net, not only those taken up: the router also reroutes nets
# through congested gcells and takes up their wires (net10763 and
# u_phasor_ram0.macro_read_data[22] in strip-7's first round, 1.0 to 3.1 and
# 3.9 mm of guides, a buf_12 then on 0.433 pF).
# This round judges its swaps with the wires of the nets it changes taken as
# they were, so a net that keeps its pins (diodes aside) keeps its guides
# unless the new ones are no more than 50 um longer. With the repair
# rounds' 1.5, strip-10's round gave net10766 (960 um, on its worst path)
# guides 1.47 times as long for two diodes, and sign-off read 0.137 ns more
# on that path than the round had: -0.084 ns where the round read +0.030 ns.
set guide_detour 1.0
restore_detoured_guides $guides_before [dict keys $guides_before]
puts "clock round: $swaps clock cell swaps, $clones leaf buffers added, $stranded diodes moved, $upsized drivers upsized,\
 $moved cells moved, [dict size $touched_nets] nets to route again"
set end_state [timing_state]
puts "clock round: after, [state_text $end_state] (new wires estimated as none)"
report_timing_summary $report_dir/5_2_eco_repair.rpt
write_db $results_dir/5_2_eco_grt.odb
