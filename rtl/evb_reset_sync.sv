// Reset synchronizer: asserts at once, releases two clock edges after the pin.
module evb_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Scan shift holds the reset inactive, so the chain through these flops never resets the core
  assign reset_out = !release_stage2 && !test_mode;

endmodule
