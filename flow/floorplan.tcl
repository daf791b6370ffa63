source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_physical_libraries
read_verilog $::env(NETLIST)
link_design $design

# OUTLINE
# The core is the nominal size rounded up to whole sites and rows, with a
# margin of 10 um (rounded up to the same grid) all round. Every position
# below is in um from the core's lower left corner.
set site_width 0.46
set row_height 2.72
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]
set core_width [expr { ceil($::env(CORE_WIDTH) / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil($::env(CORE_HEIGHT) / $row_height - 1e-6) * $row_height }]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr { $core_width + 2 * $margin_x }] [expr { $core_height + 2 * $margin_y }]] \
  -core_area [list $margin_x $margin_y [expr { $core_width + $margin_x }] [expr { $core_height + $margin_y }]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# PINS
proc expand_port { word } {
  if { ![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last] } {
    return [list $word]
  }
  set step [expr { $last >= $first ? 1 : -1 }]
  set names {}
  for { set bit $first } { $bit != $last + $step } { incr bit $step } {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set groups {}
set pin_file [open $::env(PIN_FILE)]
foreach line [split [read $pin_file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if { $line == "" } {
    continue
  }
  if { [llength $line] == 4 } {
    lappend groups [list {*}$line {}]
  } else {
    set group [lindex $groups end]
    lset groups end 4 [concat [lindex $group 4] [expand_port $line]]
  }
}
close $pin_file

set placed_pins {}
foreach group $groups {
  lassign $group side layer_name first last ports
  set layer [$tech findLayer $layer_name]
  set count [llength $ports]
  set pitch [expr { $count > 1 ? ($last - $first) / ($count - 1.0) : 0 }]
  set track_pitch [expr { double([$layer getPitch]) / $dbu }]
  set track_offset [expr { $track_pitch / 2 }]
  set width [expr { 2.0 * [$layer getWidth] / $dbu }]
  set length 2.0
  for { set index 0 } { $index < $count } { incr index } {
    set name [lindex $ports $index]
    if { [$block findBTerm $name] == "NULL" } {
      fail "pin file names $name, which is no port of $design"
    }
    set position [expr { $first + $index * $pitch }]
    set position [expr { $position + ($side == "north" || $side == "south" ? $margin_x : $margin_y) }]
    set position [expr { $track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch }]
    switch $side {
      north { set location [list $position [expr { $die_height - $length / 2 }]]; set size [list $width $length] }
      south { set location [list $position [expr { $length / 2 }]]; set size [list $width $length] }
      east { set location [list [expr { $die_width - $length / 2 }] $position]; set size [list $length $width] }
      west { set location [list [expr { $length / 2 }] $position]; set size [list $length $width] }
      default { fail "unknown side $side in the pin file" }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    lappend placed_pins $name
  }
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed_pins [$bterm getName]] < 0 } {
    fail "port [$bterm getName] is missing from the pin file"
  }
}

# MACROS
# Port 0 of every 32x512 macro faces the spine: row N upright, row S mirrored.
proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

# A macro's top edge is set 0.8 um above a multiple of 6.9 um, which routes
# clean in this kit; the bottom edge then goes to the nearest row that allows it.
proc macro_y { bottom height } {
  global margin_y row_height
  set best {}
  set target [snap $bottom $row_height]
  for { set step -12 } { $step <= 12 } { incr step } {
    set y [expr { $target + $step * $row_height }]
    set top [expr { $margin_y + $y + $height }]
    set miss [expr { abs(fmod($top - 0.8 + 3.45, 6.9) - 3.45) }]
    set cost [expr { $miss + 0.02 * abs($y - $bottom) }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost $y]
    }
  }
  return [lindex $best 1]
}

proc place_row { insts x y orientation gap } {
  global margin_x margin_y site_width dbu
  foreach inst $insts {
    set width [expr { double([[$inst getMaster] getWidth]) / $dbu }]
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr { $margin_x + $x }] [expr { $margin_y + $y }]] -exact
    $inst setPlacementStatus FIRM
    set x [expr { $x + $width + $gap }]
  }
}

proc macros_named { master_name pattern } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

set wide_sram sky130_sram_2kbyte_1rw1r_32x512_8
set small_sram sky130_sram_1kbyte_1rw1r_32x256_8
set row_north [macros_named $wide_sram u_phasor_ram*]
set row_south [concat [macros_named $wide_sram u_cand_ram*] [macros_named $wide_sram u_hyp_ram*]]
set psum [macros_named $small_sram u_psum_ram*]
if { [llength $row_north] != 4 || [llength $row_south] != 4 || [llength $psum] != 1 } {
  fail "expected 4 + 4 macros of $wide_sram and 1 of $small_sram"
}

set row_start 600
set macro_gap 55
set wide_height [expr { double([[[lindex $row_north 0] getMaster] getHeight]) / $dbu }]
set small_height [expr { double([[[lindex $psum 0] getMaster] getHeight]) / $dbu }]
set south_y [macro_y [expr { 437 - $wide_height }] $wide_height]
set north_y [macro_y 643 $wide_height]
place_row $row_south $row_start $south_y MX $macro_gap
place_row $row_north $row_start $north_y R0 $macro_gap

# psum sits midway between row N and the north edge, with logic on all sides.
set north_top [expr { $north_y + $wide_height }]
set psum_y [macro_y [expr { ($north_top + $core_height - $small_height) / 2 }] $small_height]
place_row $psum 1000 $psum_y R0 0

# BLOCKAGES
# The channels between neighbours carry port-1 tie-offs, so they take no logic.
foreach row [list $row_north $row_south] {
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set left [[lindex $row [expr { $index - 1 }]] getBBox]
    set right [[lindex $row $index] getBBox]
    set channel [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $channel setSoft
  }
}

# Rows are cut wherever no cell may stand, so that tapcell puts no tap there.
proc cut_rows { boxes } {
  global block site_width dbu
  set site_dbu [expr { round($site_width * $dbu) }]
  set min_sites [expr { int(ceil($::env(MIN_ROW_WIDTH) / $site_width)) }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set free [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $y0 >= [$row_box yMax] || $y1 <= [$row_box yMin] } {
        continue
      }
      set left {}
      foreach span $free {
        lassign $span a b
        if { $x1 <= $a || $x0 >= $b } {
          lappend left $span
          continue
        }
        if { $x0 > $a } {
          lappend left [list $a $x0]
        }
        if { $x1 < $b } {
          lappend left [list $x1 $b]
        }
      }
      set free $left
    }
    if { [llength $free] == 1 && $free == [list [list [$row_box xMin] [$row_box xMax]]] } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_x [lindex [$row getOrigin] 0]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set index 0
    foreach span $free {
      lassign $span a b
      set first [expr { ($a - $origin_x + $site_dbu - 1) / $site_dbu }]
      set last [expr { ($b - $origin_x) / $site_dbu }]
      if { $last - $first >= $min_sites } {
        odb::dbRow_create $block ${name}_$index $site [expr { $origin_x + $first * $site_dbu }] $y $orient \
          HORIZONTAL [expr { $last - $first }] $site_dbu
        incr index
      }
    }
  }
}

# The global router's gcells are 15 met2 pitches (6.9 um) from the die's
# origin. A gcell that a macro's edge crosses has no capacity on the layer
# that runs across that edge, so a pin placed in it cannot leave that way:
# route-2 left its only 12 overflow on such pins just above row N. Each
# macro's box and halo is therefore widened out to whole gcells, and the
# rows there are cut.
set gcell_dbu [expr { 15 * [[$tech findLayer met2] getPitch] }]
set halo_dbu [expr { round($::env(MACRO_HALO) * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr { (([$box xMin] - $halo_dbu) / $gcell_dbu) * $gcell_dbu }] \
    [expr { (([$box yMin] - $halo_dbu) / $gcell_dbu) * $gcell_dbu }] \
    [expr { (([$box xMax] + $halo_dbu + $gcell_dbu - 1) / $gcell_dbu) * $gcell_dbu }] \
    [expr { (([$box yMax] + $halo_dbu + $gcell_dbu - 1) / $gcell_dbu) * $gcell_dbu }]]
}

# In the base the strip to be ceded holds no logic and no taps, but for a
# column of rows at the east edge that takes only the east ports' buffers.
# The whole strip is blocked until those buffers are placed.
if { $outline == "base" } {
  set core [$block getCoreArea]
  set site_dbu [expr { round($site_width * $dbu) }]
  set strip_x [expr { [$core xMin] + round($::env(STRIP_START) * $dbu) }]
  set strip_x [expr { $strip_x - ($strip_x - [$core xMin]) % $site_dbu }]
  set column_x [expr { [$core xMax] - round($::env(PORT_COLUMN) * $dbu) }]
  set column_x [expr { $column_x - ($column_x - [$core xMin]) % $site_dbu }]
  odb::dbBlockage_create $block $strip_x [$core yMin] [$core xMax] [$core yMax]
  lappend keepouts [list $strip_x [$core yMin] $column_x [$core yMax]]
}
cut_rows $keepouts

# SCAN
source [file join [file dirname [info script]] scan_replace.tcl]

# TAPS
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MIN_ROW_WIDTH)

# POWER
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins {met5}
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [list $wide_sram $small_sram] \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
pdngen

# CHECKS
load_constraints
check_constraints
check_macros
check_supplies
report_design_area

write_db $results_dir/1_floorplan.odb
