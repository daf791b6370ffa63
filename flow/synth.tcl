yosys -import

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set lib_slow $::env(LIB_SLOW)
set sram_libs $::env(SRAM_LIBS)

# CELLS BARRED BY THE PLATFORM
set dont_use $::env(DONT_USE_CELLS)

# Flops are kept to those with a scan twin, so edfxtp and the two-output flops are barred too.
lappend dont_use *__edf* *__sedf* *__sdf* *__dfxbp* *__dfrbp* *__dfsbp* *__dfbb* *__dlclkp* *__sdlclkp*
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $lib_slow
foreach lib $sram_libs {
  read_liberty -lib $lib
}
read_slang {*}$::env(RTL_FILES) --top $top --ignore-assertions
hierarchy -check -top $top
chformal -remove
delete {t:$print}

# GENERIC
# Adders and comparators become parallel-prefix trees: the plain carry chain
# of a 20-bit subtract takes 11 ns at the slow corner.
synth -top $top -flatten -noabc -extra-map $::env(ADDER_MAP)
opt -purge

# FLOPS
# Flops are named after the net they drive, so that equivalence can pair them.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DLATCH_P_} 01 -cell {$_DLATCH_N_} 01
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
# ABC's own script against the clock period: the delay-first script doubled the
# cell count for slack the placed design did not need.
abc -liberty $lib_slow {*}$dont_use_args -constr $out_dir/abc.constr -D $::env(ABC_DELAY_PS)

# CLEANUP
splitnets
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# REPORTS
set stat_args [list -liberty $lib_slow]
foreach lib $sram_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/$top.stat.txt stat {*}$stat_args
tee -q -o $out_dir/$top.check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.synth.v
