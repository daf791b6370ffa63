source [file join [file dirname [info script]] common.tcl]

read_db $::env(FINAL_INPUT)

# FILL
# Fill goes in after routing, as plain fill cells, because decap cells added
# here would break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# CHECKS
global_connect
check_supplies
report_design_area
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def

# NETLIST
# Cells with supply pins only (taps and fill) are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/6_final.v
