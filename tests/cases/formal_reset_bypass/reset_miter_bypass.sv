// Reset miter in test mode, where pix_rst_n reaches the flops without the synchronizer.
module reset_miter_bypass (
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

  reset_miter #(.TEST_MODE (1'b1)) u_miter (.*);

  always_comb begin
    outputs_differ: cover (u_miter.design_outputs != u_miter.mutant_outputs);
  end

endmodule
