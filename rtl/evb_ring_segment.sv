// Band segment of the configuration ring and the core copies of its trims and enables.
module evb_ring_segment
  import evb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             ring_clk,
  input  logic                             ring_reset,
  input  logic                             ring_shift,
  input  logic                             ring_update,
  input  logic                             ring_capture,
  input  logic                             ring_si,
  output logic                             ring_so,
  input  logic                             config_copy,
  input  logic                             scan_en,
  input  logic                             test_mode,
  output logic [BAND_PIXELS*TRIM_BITS-1:0] pixel_trim,
  output logic [BAND_PIXELS-1:0]           pixel_enable
);

  localparam int TRIM_FIELD_BITS = BAND_PIXELS * TRIM_BITS;
  localparam int SEGMENT_BITS = TRIM_FIELD_BITS + BAND_PIXELS;
  localparam logic [SEGMENT_BITS-1:0] DEFAULTS = {{BAND_PIXELS{1'b1}}, {TRIM_FIELD_BITS{1'b0}}};

  // RING CLOCK AND CLEAR
  logic ring_clock;
  logic ring_clear;

  evb_clock_mux u_ring_clock_mux (
    .clk_0   (ring_clk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  assign ring_clear = ring_reset & ~test_mode;

  // SHIFT REGISTER
  logic                    shift_enable;
  logic                    shift_clock;
  logic [SEGMENT_BITS-1:0] ring_shift_register;
  logic [SEGMENT_BITS-1:0] ring_held;

  assign shift_enable = ~ring_update & (ring_capture | ring_shift);

  // Reset opens the gate too, so that the registers behind it clear even where the reset is
  // already high at power-up and never rises.
  evb_clock_gate u_shift_gate (
    .clk       (ring_clock),
    .enable    (shift_enable | ring_clear),
    .scan_en   (scan_en),
    .gated_clk (shift_clock)
  );

  always_ff @(posedge shift_clock or posedge ring_clear) begin
    if (ring_clear) begin
      ring_shift_register <= DEFAULTS;
    end else if (ring_capture) begin
      ring_shift_register <= ring_held;
    end else begin
      ring_shift_register <= {ring_si, ring_shift_register[SEGMENT_BITS-1:1]};
    end
  end

  assign ring_so = ring_shift_register[0];

  // HELD REGISTERS
  logic held_clock;

  evb_clock_gate u_held_gate (
    .clk       (ring_clock),
    .enable    (ring_update | ring_clear),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock or posedge ring_clear) begin
    if (ring_clear) begin
      ring_held <= DEFAULTS;
    end else begin
      ring_held <= ring_shift_register;
    end
  end

  // CORE COPIES
  // The held data stands still while the top raises config_copy, so it is taken without a
  // synchronizer.
  logic copy_strobe;
  logic copy_clock;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      copy_strobe <= 1'b0;
    end else begin
      copy_strobe <= config_copy;
    end
  end

  evb_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_strobe | reset),
    .scan_en   (scan_en),
    .gated_clk (copy_clock)
  );

  always_ff @(posedge copy_clock or posedge reset) begin
    if (reset) begin
      pixel_trim <= '0;
      pixel_enable <= '1;
    end else begin
      pixel_trim <= ring_held[TRIM_FIELD_BITS-1:0];
      pixel_enable <= ring_held[SEGMENT_BITS-1:TRIM_FIELD_BITS];
    end
  end

endmodule
