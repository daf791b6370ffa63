source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# Mission clocks with test_mode and scan_en left free, so that placement and the tree
# also repair the scan shift paths, the reset bypass and the clock-gate test enables.
source $constraints_dir/clocks_func.sdc
source $constraints_dir/environment.sdc

# PORT BUDGETS
set pix_clk_outside [at_mean_arrival pix_clk]
set hclk_outside [at_mean_arrival hclk]
set pixel_delay 4.9
set depth_delay 5.5
set ahb_input_delay 9.0
set ahb_output_delay 10.0

source $constraints_dir/pixel.sdc
source $constraints_dir/depth.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/bus_reset_func.sdc
source $constraints_dir/test_ports.sdc
source $constraints_dir/crossings.sdc

# HOLD ACROSS THE CLOCKS
# Hold on the crossing paths is repaired as shift and capture time it, where both clocks
# take the same tester edge. hresetn is timed from pix_clk in those modes (below), so its
# hclk budget into the synchronizer gets no hold padding, which would eat into the bound.
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_cfg_sync.u_hclk_reset_sync.meta_q*/D]

# TEST CONTROLS ACROSS CLOCKS
# The enables are static while either clock runs at speed, and each clock's budget
# already covers its own registers, so the mixed pairs are not timed.
set_false_path -from [get_clocks pix_clk] -through [get_ports {test_mode scan_en}] -to [get_clocks hclk]

# Likewise from the hclk budget into pix_clk registers.
set_false_path -from [get_clocks hclk] -through [get_ports {test_mode scan_en}] -to [get_clocks pix_clk]

# PIXEL RESET
# Bounded as in func, and with removal timed at the registers' mean clock
# arrival as in test mode, where the synchronizer is bypassed. Without the
# removal check the flow left the synchronizer flops 0.63 ns short in shift
# and capture (route-3).
set_max_delay 12.0 -ignore_clock_latency -from [get_ports pix_rst_n]
set_input_delay {*}$pix_clk_outside 0.0 [get_ports pix_rst_n]

# BUS RESET IN TEST MODE
# In shift and capture the tester drives hresetn on pix_clk's budget, and its
# release is timed as removal at the hclk registers, whose clock arrives later
# than pix_clk's mean. The flow times that removal too, so that hold repair
# pads the path: without it the HRDATA registers beside the AHB pins were
# 0.123 ns short at ss in shift and capture (route-5).
set_input_delay {*}$pix_clk_outside -min 0.0 -add_delay [get_ports hresetn]

# SCAN ENABLE
# scan_en changes only between shift and capture, under the tester's 50 ns
# clocks, and every sign-off mode holds it constant. Timing it at the mission
# period made repair chain repeaters across the die, so the flow gives it the
# test period instead.
set_max_delay 30.0 -from [get_ports scan_en]
