source [file join [file dirname [info script]] .. flow common.tcl]

set probe_dir $::env(LAYER_RC_PROBE_DIR)
file mkdir $probe_dir
read_db $::env(LAYER_RC_ODB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

# CLOCK NETS
# A net that loads a clock pin is a clock net, as the estimator counts them.
sta::worst_slack_cmd max
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set list [open $probe_dir/clock_nets.txt w]
foreach net [get_nets *] {
  set clock [expr { [get_full_name $net] in $clock_ports }]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if { [get_property $pin is_clock] } {
      set clock 1
    }
  }
  if { $clock } {
    puts $list [get_full_name $net]
  }
}
close $list

if { $::env(LAYER_RC_ESTIMATE) == "placement" } {
  # STEINER LENGTHS
  # One kohm and one pF per micron, so each net's SPEF totals are its length.
  set_wire_rc -signal -resistance 1.0 -capacitance 1.0
  set_wire_rc -clock -resistance 1.0 -capacitance 1.0
  estimate_parasitics -placement -spef_file $probe_dir/steiner.spef
} else {
  # GLOBAL-ROUTE LENGTHS
  # One run per layer, with unit C on that layer and unit R on one cut, so
  # each net's totals are its length on the layer and its vias on the cut.
  set layers {li1 met1 met2 met3 met4 met5}
  set cuts {mcon via via2 via3 via4}
  foreach layer $layers cut [concat $cuts {{}}] {
    foreach other $layers {
      set_layer_rc -layer $other -capacitance [expr { $other == $layer }] -resistance 0.0
    }
    foreach other $cuts {
      set_layer_rc -via $other -resistance [expr { $other == $cut }]
    }
    estimate_parasitics -global_routing -spef_file $probe_dir/$layer.spef
  }
}
