source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.sdc

# Mission mode keeps the reset synchronizer in the path.
set_case_analysis 0 [get_ports test_mode]

# Mission mode never shifts.
set_case_analysis 0 [get_ports scan_en]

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
source $constraints_dir/pix_reset_func.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/crossings_hold.sdc
