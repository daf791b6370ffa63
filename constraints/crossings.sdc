# CROSSING ENDPOINTS
set pix_clk_synchronizers [get_pins u_cfg_sync.u_*_sync.meta_q*/D]
set hclk_synchronizers [get_pins u_ahb_regs.u_*_ack_sync.meta_q*/D]

set active_configuration [get_pins {
  cfg_tap_offset*/D cfg_tap_gain*/D
  cfg_origin_x*/D cfg_origin_y*/D cfg_pitch_x*/D cfg_pitch_y*/D u_cfg_sync.grid_changed_q/D
  cfg_range*/D cfg_table_size*/D cfg_wrap_table*/D
  cfg_amp_threshold*/D cfg_vote_t*/D cfg_weight_*/D u_cfg_sync.range_changed_q/D
}]

set status_snapshot [get_pins {
  u_ahb_regs.frame_count_q*/D u_ahb_regs.lost_rows_q*/D u_ahb_regs.marker_errors_q*/D u_ahb_regs.commit_count_q*/D
  u_ahb_regs.suspect_q/D u_ahb_regs.idle_q/D u_ahb_regs.hyp_valid_q/D u_ahb_regs.status_changed_q*/D
}]

# HCLK TO PIX_CLK
# The commit and snapshot requests, CTRL.ENABLE and hresetn enter pix_clk through two-flop
# synchronizers. The mission clocks are asynchronous, so the first stage is bounded instead of timed.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to $pix_clk_synchronizers

# The shadow set is held while the commit request is high and copied under the
# synchronized request, so it only needs to settle within the synchronizer delay.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to $active_configuration

# PIX_CLK TO HCLK
# The commit and snapshot acknowledges enter hclk through two-flop synchronizers.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pix_clk] -to $hclk_synchronizers

# The snapshot is held while the acknowledge is asserted and copied under the
# synchronized acknowledge, so it only needs to settle within the synchronizer delay.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pix_clk] -to $status_snapshot
