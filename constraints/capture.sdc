source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_test.sdc

# Test mode passes pix_rst_n straight to the flops, past the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Every flop takes its functional input for one capture edge.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.sdc

# PORT BUDGETS
set pix_clk_outside [at_mean_arrival pix_clk]
set hclk_outside [at_mean_arrival hclk]
set pixel_delay [expr {0.4 * $pix_period}]
set depth_delay [expr {0.4 * $pix_period}]
set ahb_input_delay [expr {0.4 * $hclk_period}]
set ahb_output_delay [expr {0.4 * $hclk_period}]

source $constraints_dir/pixel.sdc
source $constraints_dir/depth.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/bus_reset_test.sdc
source $constraints_dir/test_ports.sdc
source $constraints_dir/pix_reset_test.sdc

# CROSSINGS
# Both tester clocks take the same edges, so the paths between them are timed in full, hold included.
