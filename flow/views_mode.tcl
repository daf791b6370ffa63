set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# All three corners on their extracted parasitics, so that each port budget
# refers to the register nearest the mean clock arrival at every corner.
# A session holds one mode only, since the budgets' reference pins cannot be
# replaced once set. The SRAMs' one view is read at every corner (STA-1140).
set corners $::env(VIEW_CORNERS)
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $views_dir/$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
