set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set outline $::env(OUTLINE)
set results_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $results_dir $report_dir
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The SRAMs have a typical view only, so it stands in at both corners.
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(SRAM_LIBS)] {
  read_liberty -corner fast $lib
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
}

proc load_constraints {} {
  read_sdc $::env(SDC)
  source $::flow_dir/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  # OCV, plus 10% on the SRAMs for their missing slow and fast views
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]
  if { [llength $srams] > 0 } {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
    set_timing_derate -early -cell_check 0.90 $srams
    set_timing_derate -late -cell_check 1.10 $srams
  }
}

proc fail { message } {
  puts "FLOW-ERROR: $message"
  exit 1
}

# A pin left open (scan data before stitching) or tied to a constant (the
# unused SRAM port) is no fault; any other unclocked or unconstrained pin is.
proc pin_is_open_or_tied { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set text [sta::redirect_string_end]
  set faults 0
  set section ""
  foreach line [split $text "\n"] {
    if { [regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what] } {
      set section $what
      if { [string match *loop* $what] } {
        puts $line
        incr faults
      }
    } elseif { [regexp {^\s+(\S+/\S+)$} $line -> pin] && $section != "" } {
      if { ![pin_is_open_or_tied $pin] } {
        puts "$section: $pin"
        incr faults
      }
    }
  }
  if { $faults > 0 } {
    fail "$faults unconstrained or unclocked pins or loops"
  }
  puts "constraints: every endpoint constrained, every register clocked"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isPlaced] } {
      puts "macro $name is not placed"
      incr errors
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro $name lies outside the core"
      incr errors
    }
    if { ([$box xMin] - [$core xMin]) % $site_width != 0 \
      || ([$box yMin] - [$core yMin]) % $row_height != 0 \
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      puts "macro $name is off the placement grid"
      incr errors
    }
  }
  foreach a $macros {
    foreach b $macros {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if { [$a getId] < [$b getId] && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
        puts "macros [$a getName] and [$b getName] overlap"
        incr errors
      }
    }
  }
  if { $errors > 0 } {
    fail "$errors illegal macros"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        if { $open < 10 } {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if { $open > 0 } {
    fail "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt } result] || $result == 0 } {
      fail "supply net $net is not connected throughout"
    }
  }
}

proc report_timing_summary { file } {
  sta::redirect_file_begin $file
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  report_design_area
  sta::redirect_file_end
}
