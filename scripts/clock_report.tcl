set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# Registers on the port paths of each clock, as the port budgets name them
set port_groups {
  pix_clk {
    inputs {pixel_valid pixel_data[*] pixel_line_start pixel_line_end pixel_frame_start pixel_subframe[*] depth_ready}
    outputs {depth_valid depth_data[*] depth_frame_start depth_row_end pixel_ready}
  }
  hclk {
    inputs {hresetn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}
    outputs {HRDATA[*] HREADYOUT HRESP irq}
  }
}

proc is_clock_gate { inst } {
  return [regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]
}

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e6 }]
}

# Late and early arrival of the rising edge at every register and macro
# clock pin that the clock reaches; clock gates are no sinks.
proc clock_sinks { clock } {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [is_clock_gate [$iterm getInst]] } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    if { [finite $late] && [finite $early] } {
      dict set sinks [get_full_name $pin] [list $late $early [[[$iterm getInst] getMaster] isBlock] $slew]
    }
  }
  return $sinks
}

proc port_registers { inputs outputs } {
  set found {}
  foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend found [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if { ![get_property $start is_port] } {
      lappend found [get_full_name [get_cells -of_objects $start]]
    }
  }
  return [lsort -unique $found]
}

set failures {}
if { [catch {
  set liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  if { ![file exists $liberty] } {
    error "no Liberty for corner $corner at $liberty"
  }
  read_liberty $liberty
  # The SRAMs have a typical view only, which stands in at every corner.
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
    if { ![file exists $::env(CLOCK_SPEF)] } {
      error "no parasitics at $::env(CLOCK_SPEF)"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
    read_spef $::env(CLOCK_SPEF)
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }

  set report [open $::env(REPORT_DIR)/clock_$corner.rpt w]
  foreach clock {pix_clk hclk} {
    set sinks [clock_sinks $clock]
    if { [dict size $sinks] == 0 } {
      error "$clock reaches no register"
    }
    set lates [lsort -real [lmap {pin figures} $sinks { lindex $figures 0 }]]
    set macro_pins [llength [lsearch -all -index 2 [dict values $sinks] 1]]
    set slews [lsort -real [lmap {pin figures} $sinks { lindex $figures 3 }]]
    set insertion [lindex $lates end]
    set skew [expr { $insertion - [lindex $lates 0] }]

    # Port registers against the mean of the registers, each taken midway
    # between its early and late arrival.
    set sum 0.0
    set count 0
    dict for { pin figures } $sinks {
      lassign $figures late early macro
      if { !$macro } {
        set sum [expr { $sum + ($late + $early) / 2 }]
        incr count
      }
    }
    set mean [expr { $sum / $count }]
    set worst 0.0
    set worst_name ""
    set ports 0
    foreach name [port_registers [dict get $port_groups $clock inputs] [dict get $port_groups $clock outputs]] {
      foreach pin [get_pins -quiet $name/CLK] {
        set key [get_full_name $pin]
        if { [dict exists $sinks $key] } {
          lassign [dict get $sinks $key] late early
          set offset [expr { ($late + $early) / 2 - $mean }]
          incr ports
          if { abs($offset) >= abs($worst) } {
            set worst $offset
            set worst_name $name
          }
        }
      }
    }

    set line [format "%s %s: %d sinks (%d macro pins), insertion %.3f ns, skew %.3f ns, earliest %.3f ns,\
slew up to %.0f ps, mean %.3f ns, %d port registers, farthest %+.3f ns (%s)" $clock $corner [dict size $sinks] \
      $macro_pins $insertion $skew [lindex $lates 0] [expr { 1000 * [lindex $slews end] }] $mean $ports $worst $worst_name]
    puts $line
    puts $report $line
    if { $clock == "pix_clk" } {
      if { $insertion > $insertion_limit } {
        lappend failures [format "pix_clk insertion %.3f ns over %.3f ns at %s" $insertion $insertion_limit $corner]
      }
      if { $skew > $skew_limit } {
        lappend failures [format "pix_clk skew %.3f ns over %.3f ns at %s" $skew $skew_limit $corner]
      }
    }
  }
  foreach failure $failures {
    puts "FAIL $failure"
    puts $report "FAIL $failure"
  }
  close $report
} message] } {
  puts "FAIL clock report at $corner could not run: $message"
  exit 2
}
exit [expr { [llength $failures] > 0 }]
