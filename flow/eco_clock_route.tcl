# The clock round's routing session: flow/eco_route.tcl as in the repair
# rounds, except that sign-off's extraction, which it reads for its timing
# report, predates the round and still names the cells and nets that the
# round's chain removal deleted (flow/eco_clock.tcl writes them to
# eco_removed.txt). The reader's "not found" warning for each of those
# becomes a count; every other line it prints stands as it is, so the stage
# still fails on a name that is missing for any other reason.
set removed_names [dict create]
set file [open $::env(RESULTS_DIR)/eco_removed.txt]
foreach name [split [read $file] \n] {
  if { $name != "" } {
    dict set removed_names $name 1
  }
}
close $file

rename read_spef read_spef_unfiltered
proc read_spef { args } {
  global removed_names
  sta::redirect_string_begin
  set failed [catch { read_spef_unfiltered {*}$args } result]
  set text [sta::redirect_string_end]
  set notes 0
  foreach line [split $text \n] {
    if { [regexp {^\[WARNING STA-16(48|50)\] .*, (instance|net) ([^ :]+)(:[^ ]+)? not found\.$} $line -> code kind name]
      && [dict exists $removed_names [string map {\\ {}} $name]] } {
      incr notes
    } elseif { $line != "" } {
      puts $line
    }
  }
  puts "clock round: [lindex $args end] names the round's removed cells and nets $notes times"
  if { $failed } {
    error $result
  }
  return $result
}

source [file join [file dirname [info script]] eco_route.tcl]
