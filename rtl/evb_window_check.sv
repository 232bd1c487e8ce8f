// Coincidence-window check of every snapshot hit against the window reference.
module evb_window_check
  import evb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             snapshot_event,
  input  logic [BAND_PIXELS-1:0]           snapshot_valid,
  input  logic [BAND_PIXELS*TIME_BITS-1:0] snapshot_time,
  input  logic [COARSE_BITS-1:0]           snapshot_reference,
  input  logic [TICKS_BITS-1:0]            window_ticks,
  output logic                             check_event,
  output logic [BAND_PIXELS-1:0]           check_flags
);

  localparam int LOW_BITS = TICKS_BITS;                // d[11:0], compared with N
  localparam int HIGH_BITS = TIME_BITS - TICKS_BITS;   // d[17:12], all zeros or all ones
  localparam int LOW_COARSE_BITS = TICKS_BITS - FINE_BITS;

  // Kogge-Stone difference of two coarse counts.
  function automatic logic [COARSE_BITS-1:0] coarse_difference(logic [COARSE_BITS-1:0] minuend,
                                                               logic [COARSE_BITS-1:0] subtrahend);
    logic [COARSE_BITS-1:0] inverted;
    logic [COARSE_BITS-1:0] carry_generate;
    logic [COARSE_BITS-1:0] carry_propagate;
    logic [COARSE_BITS-1:0] next_generate;
    logic [COARSE_BITS-1:0] next_propagate;
    logic [COARSE_BITS-1:0] carry;

    inverted = ~subtrahend;
    carry_generate = minuend & inverted;
    carry_propagate = minuend ^ inverted;
    for (int span = 1; span < COARSE_BITS; span = 2 * span) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int bit_index = span; bit_index < COARSE_BITS; bit_index++) begin
        next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index-span]);
        next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-span];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    carry = {carry_generate[COARSE_BITS-2:0] | carry_propagate[COARSE_BITS-2:0], 1'b1};
    return minuend ^ inverted ^ carry;
  endfunction

  // Carry out of a + b + carry_in by a lookahead tree, the low fine bits being ready first.
  function automatic logic carry_out(logic [LOW_BITS-1:0] augend, logic [LOW_BITS-1:0] addend, logic carry_in);
    logic [LOW_BITS-1:0] group_generate;
    logic [LOW_BITS-1:0] group_propagate;
    logic                fine_generate;
    logic                fine_propagate;
    logic                coarse_generate;
    logic                coarse_propagate;

    group_generate = augend & addend;
    group_propagate = augend ^ addend;
    for (int span = 1; span < FINE_BITS; span = 2 * span) begin
      for (int node = 0; node < FINE_BITS; node += 2 * span) begin
        group_generate[node+2*span-1] = group_generate[node+2*span-1]
                                      | (group_propagate[node+2*span-1] & group_generate[node+span-1]);
        group_propagate[node+2*span-1] = group_propagate[node+2*span-1] & group_propagate[node+span-1];
      end
    end
    fine_generate = group_generate[FINE_BITS-1];
    fine_propagate = group_propagate[FINE_BITS-1];

    for (int span = 1; span < LOW_COARSE_BITS; span = 2 * span) begin
      for (int node = FINE_BITS; node < LOW_BITS; node += 2 * span) begin
        group_generate[node+2*span-1] = group_generate[node+2*span-1]
                                      | (group_propagate[node+2*span-1] & group_generate[node+span-1]);
        group_propagate[node+2*span-1] = group_propagate[node+2*span-1] & group_propagate[node+span-1];
      end
    end
    coarse_generate = group_generate[LOW_BITS-1];
    coarse_propagate = group_propagate[LOW_BITS-1];

    return coarse_generate | (coarse_propagate & (fine_generate | (fine_propagate & carry_in)));
  endfunction

  // RANGE CHECK
  // With d the modular difference to reference * 256, a hit passes for 0 <= d <= N when
  // d[17:12] is zero, and for -N <= d < 0 when d[17:12] is all ones and d[11:0] + N carries.
  logic [BAND_PIXELS-1:0] passed;

  for (genvar pixel = 0; pixel < BAND_PIXELS; pixel++) begin : g_pixel
    logic [TIME_BITS-1:0]   hit_time;
    logic [COARSE_BITS-1:0] difference_coarse;
    logic [LOW_BITS-1:0]    difference_low;
    logic [HIGH_BITS-1:0]   difference_high;
    logic                   not_above;
    logic                   not_below;

    assign hit_time = snapshot_time[pixel*TIME_BITS +: TIME_BITS];
    assign difference_coarse = coarse_difference(hit_time[TIME_BITS-1:FINE_BITS], snapshot_reference);
    assign difference_low = {difference_coarse[LOW_COARSE_BITS-1:0], hit_time[FINE_BITS-1:0]};
    assign difference_high = difference_coarse[COARSE_BITS-1:LOW_COARSE_BITS];
    assign not_above = carry_out(window_ticks, ~difference_low, 1'b1);
    assign not_below = carry_out(window_ticks, difference_low, 1'b0);
    assign passed[pixel] = snapshot_valid[pixel]
                            & (((difference_high == '0) & not_above) | ((difference_high == '1) & not_below));
  end

  // CHECK FLAGS
  logic check_clock;

  // Reset opens the gate too, so that the registers behind it clear even where the reset is
  // already high at power-up and never rises.
  evb_clock_gate u_gate (
    .clk       (clk),
    .enable    (snapshot_event | reset),
    .scan_en   (scan_en),
    .gated_clk (check_clock)
  );

  always_ff @(posedge check_clock or posedge reset) begin
    if (reset) begin
      check_flags <= '0;
    end else begin
      check_flags <= passed;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      check_event <= 1'b0;
    end else begin
      check_event <= snapshot_event;
    end
  end

endmodule
