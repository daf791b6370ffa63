// Spot window and partial-sum control against a copy with one register's reset removed.
module reset_miter #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        corr_valid,
  input  logic [55:0] corr_data,
  input  logic [15:0] corr_marker,
  input  logic [9:0]  cfg_origin_x,
  input  logic [9:0]  cfg_origin_y,
  input  logic [4:0]  cfg_pitch_x,
  input  logic [4:0]  cfg_pitch_y,
  input  logic        spot_ready,
  input  logic [31:0] psum_read_data
);

  // RESET SYNCHRONIZER, SHARED
  logic rst_n;

  reset_sync u_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (TEST_MODE),
    .rst_n_out (rst_n)
  );

  // DESIGN
  logic        design_seg_valid;
  logic [5:0]  design_seg_column;
  logic        design_seg_first;
  logic [15:0] design_seg_i;
  logic [15:0] design_seg_q;
  logic        design_row_done;
  logic        design_subframe_close;
  logic [1:0]  design_subframe_skip;
  logic        design_row_start;
  logic [6:0]  design_lost_rows_add;
  logic        design_write_enable;
  logic [7:0]  design_write_address;
  logic [31:0] design_write_data;
  logic        design_read_enable;
  logic [7:0]  design_read_address;
  logic        design_spot_valid;
  logic [1:0]  design_spot_subframe;
  logic [4:0]  design_spot_row;
  logic [5:0]  design_spot_col;
  logic        design_spot_lost;
  logic [17:0] design_spot_i;
  logic [17:0] design_spot_q;

  spot_window u_design_window (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .corr_valid     (corr_valid),
    .corr_data      (corr_data),
    .corr_marker    (corr_marker),
    .cfg_origin_x   (cfg_origin_x),
    .cfg_origin_y   (cfg_origin_y),
    .cfg_pitch_x    (cfg_pitch_x),
    .cfg_pitch_y    (cfg_pitch_y),
    .seg_valid      (design_seg_valid),
    .seg_column     (design_seg_column),
    .seg_first      (design_seg_first),
    .seg_i          (design_seg_i),
    .seg_q          (design_seg_q),
    .row_done       (design_row_done),
    .subframe_close (design_subframe_close),
    .subframe_skip  (design_subframe_skip),
    .row_start      (design_row_start)
  );

  psum_ctrl u_design_psum (
    .clk                (pix_clk),
    .rst_n              (rst_n),
    .seg_valid          (design_seg_valid),
    .seg_column         (design_seg_column),
    .seg_first          (design_seg_first),
    .seg_i              (design_seg_i),
    .seg_q              (design_seg_q),
    .row_done           (design_row_done),
    .subframe_close     (design_subframe_close),
    .subframe_skip      (design_subframe_skip),
    .row_start          (design_row_start),
    .lost_rows_add      (design_lost_rows_add),
    .psum_write_enable  (design_write_enable),
    .psum_write_address (design_write_address),
    .psum_write_data    (design_write_data),
    .psum_read_enable   (design_read_enable),
    .psum_read_address  (design_read_address),
    .psum_read_data     (psum_read_data),
    .spot_valid         (design_spot_valid),
    .spot_ready         (spot_ready),
    .spot_subframe      (design_spot_subframe),
    .spot_row           (design_spot_row),
    .spot_col           (design_spot_col),
    .spot_lost          (design_spot_lost),
    .spot_i             (design_spot_i),
    .spot_q             (design_spot_q)
  );

  // MUTANT
  logic        mutant_seg_valid;
  logic [5:0]  mutant_seg_column;
  logic        mutant_seg_first;
  logic [15:0] mutant_seg_i;
  logic [15:0] mutant_seg_q;
  logic        mutant_row_done;
  logic        mutant_subframe_close;
  logic [1:0]  mutant_subframe_skip;
  logic        mutant_row_start;
  logic [6:0]  mutant_lost_rows_add;
  logic        mutant_write_enable;
  logic [7:0]  mutant_write_address;
  logic [31:0] mutant_write_data;
  logic        mutant_read_enable;
  logic [7:0]  mutant_read_address;
  logic        mutant_spot_valid;
  logic [1:0]  mutant_spot_subframe;
  logic [4:0]  mutant_spot_row;
  logic [5:0]  mutant_spot_col;
  logic        mutant_spot_lost;
  logic [17:0] mutant_spot_i;
  logic [17:0] mutant_spot_q;

  spot_window_mutant u_mutant_window (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .corr_valid     (corr_valid),
    .corr_data      (corr_data),
    .corr_marker    (corr_marker),
    .cfg_origin_x   (cfg_origin_x),
    .cfg_origin_y   (cfg_origin_y),
    .cfg_pitch_x    (cfg_pitch_x),
    .cfg_pitch_y    (cfg_pitch_y),
    .seg_valid      (mutant_seg_valid),
    .seg_column     (mutant_seg_column),
    .seg_first      (mutant_seg_first),
    .seg_i          (mutant_seg_i),
    .seg_q          (mutant_seg_q),
    .row_done       (mutant_row_done),
    .subframe_close (mutant_subframe_close),
    .subframe_skip  (mutant_subframe_skip),
    .row_start      (mutant_row_start)
  );

  psum_ctrl_mutant u_mutant_psum (
    .clk                (pix_clk),
    .rst_n              (rst_n),
    .seg_valid          (mutant_seg_valid),
    .seg_column         (mutant_seg_column),
    .seg_first          (mutant_seg_first),
    .seg_i              (mutant_seg_i),
    .seg_q              (mutant_seg_q),
    .row_done           (mutant_row_done),
    .subframe_close     (mutant_subframe_close),
    .subframe_skip      (mutant_subframe_skip),
    .row_start          (mutant_row_start),
    .lost_rows_add      (mutant_lost_rows_add),
    .psum_write_enable  (mutant_write_enable),
    .psum_write_address (mutant_write_address),
    .psum_write_data    (mutant_write_data),
    .psum_read_enable   (mutant_read_enable),
    .psum_read_address  (mutant_read_address),
    .psum_read_data     (psum_read_data),
    .spot_valid         (mutant_spot_valid),
    .spot_ready         (spot_ready),
    .spot_subframe      (mutant_spot_subframe),
    .spot_row           (mutant_spot_row),
    .spot_col           (mutant_spot_col),
    .spot_lost          (mutant_spot_lost),
    .spot_i             (mutant_spot_i),
    .spot_q             (mutant_spot_q)
  );

  // OUTPUTS TO THE REST OF THE BLOCK
  logic [107:0] design_outputs;
  logic [107:0] mutant_outputs;

  assign design_outputs = {design_lost_rows_add, design_write_enable, design_write_address,
                           design_write_data, design_read_enable, design_read_address,
                           design_spot_valid, design_spot_subframe, design_spot_row,
                           design_spot_col, design_spot_lost, design_spot_i, design_spot_q};
  assign mutant_outputs = {mutant_lost_rows_add, mutant_write_enable, mutant_write_address,
                           mutant_write_data, mutant_read_enable, mutant_read_address,
                           mutant_spot_valid, mutant_spot_subframe, mutant_spot_row,
                           mutant_spot_col, mutant_spot_lost, mutant_spot_i, mutant_spot_q};

  // REGISTERS OF EACH COPY
  // row_start and w0_valid_q are left out, as either may be the mutated one.
`define WINDOW_STATE(u) {u.origin_x_q, u.origin_y_q, u.pitch_x_q, u.pitch_y_q, \
    u.end_pending_q, u.window_q, u.window_line_q, u.follow_q, u.next_row_q, u.lines_left_q, \
    u.column_q, u.seg_x_q, u.columns_done_q, u.started_q, \
    u.load_q, u.add_q, u.column_s1_q, u.first_s1_q, u.contrib_i_q, u.contrib_q_q, \
    u.done_s1_q, u.close_s1_q, u.skip_s1_q, u.start_s1_q, u.acc_i_q, u.acc_q_q, \
    u.seg_valid, u.seg_column, u.seg_first, u.row_done, u.subframe_close, u.subframe_skip, \
    u.seg_i, u.seg_q}
`define PSUM_STATE(u) {u.resolved_q, u.resolved_row_q, u.open_row_q, u.open_bank_q, \
    u.full_q, u.full_seq_q[0], u.full_seq_q[1], u.lost_rows_add, \
    u.queue_q[0], u.queue_q[1], u.queue_count_q, \
    u.half_valid_q, u.half_bank_q, u.half_column_q, u.half_first_q, u.half_addend_q, \
    u.w0_address_q, u.w0_first_q, u.w0_addend_q, u.w0_forward_q, \
    u.w1_valid_q, u.w1_address_q, u.w1_first_q, u.w1_addend_q, u.w1_forward_q, u.w1_stored_q, \
    u.w2_valid_q, u.w2_address_q, u.w2_first_q, u.w2_addend_q, u.w2_forward_q, u.w2_stored_q, \
    u.psum_read_enable, u.psum_read_address, u.stored_q, u.written_q, u.written_before_q, \
    u.d0_valid_q, u.d0_high_q, u.d1_valid_q, u.d1_high_q, u.d1_stored_q, \
    u.d2_valid_q, u.d2_high_q, u.d2_stored_q, u.hold_i_q, \
    u.emit_active_q, u.emit_drain_q, u.emit_bank_q, u.emit_word_q, u.emitted_q, u.credit_q, \
    u.out_q[0], u.out_q[1], u.out_count_q, u.out_subframe_q, u.out_row_q, u.out_col_q}

  logic same_window;
  logic same_psum;
  logic same_reloaded;

  assign same_window = (`WINDOW_STATE(u_design_window) == `WINDOW_STATE(u_mutant_window));
  assign same_psum = (`PSUM_STATE(u_design_psum) == `PSUM_STATE(u_mutant_psum));
  assign same_reloaded = (u_design_window.row_start == u_mutant_window.row_start)
                         && (u_design_psum.w0_valid_q == u_mutant_psum.w0_valid_q);

  // POWER-UP
  // Both copies power up alike except in the two registers, and pix_rst_n is
  // asserted from the start. pix_clk starts low, so the first step has no edge.
  logic initial_step;

  formal_initial_step u_initial (.value (initial_step));

  always_comb begin
    if (initial_step) begin
      reset_at_power_up: assume (!pix_rst_n);
      clock_low_at_power_up: assume (!pix_clk);
      same_power_up: assume (same_window && same_psum);
    end
  end

  // PROPERTIES
  // The outputs are the claim. The register equalities make it inductive, and
  // the two registers can differ only while the synchronized reset is asserted.
  always_comb begin
    outputs_equal: assert (design_outputs == mutant_outputs);
    window_registers_equal: assert (same_window);
    psum_registers_equal: assert (same_psum);
    if (rst_n) begin
      reloaded_registers_equal: assert (same_reloaded);
    end
  end

  // REACHABILITY
  // The mutated register really differs at power-up, and the copies leave reset
  // and report lost rows, so the assumptions leave the proof something to do.
  always_comb begin
    registers_differ: cover (!same_reloaded);
    rows_lost_after_reset: cover (rst_n && (design_lost_rows_add != 7'd0));
  end

endmodule
