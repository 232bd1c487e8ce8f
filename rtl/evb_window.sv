// Window controller, identical in every band and fed the same aligned presence words.
module evb_window
  import evb_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic [(2*PRESENCE_SLOTS+1)*PRESENCE_BITS-1:0] aligned_words,
  input  logic [LENGTH_BITS-1:0]                        window_length,
  output logic                                          window_open,
  output logic                                          window_close,
  output logic [COARSE_BITS-1:0]                        window_reference
);

  localparam int WORDS = 2 * PRESENCE_SLOTS + 1;
  localparam int SPACING_BITS = $clog2(WINDOW_SPACING + 1);
  localparam logic [SPACING_BITS-1:0] SPACED = SPACING_BITS'(WINDOW_SPACING);

  // TILE HIT AND REFERENCE
  logic [WORDS-1:0]       word_hit;
  logic [WORDS-1:0]       first_hit;
  logic                   tile_hit;
  logic [COARSE_BITS-1:0] first_coarse;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_hit[word] = aligned_words[word*PRESENCE_BITS];
    if (word == 0) begin : g_first
      assign first_hit[word] = word_hit[word];
    end else begin : g_later
      assign first_hit[word] = word_hit[word] & ~|word_hit[word-1:0];
    end
  end

  assign tile_hit = |word_hit;

  always_comb begin
    first_coarse = '0;
    for (int word = 0; word < WORDS; word++) begin
      first_coarse = first_coarse | (aligned_words[word*PRESENCE_BITS+1 +: COARSE_BITS] & {COARSE_BITS{first_hit[word]}});
    end
  end

  // WINDOW STATE
  logic                    window_active;        // a window opened before this cycle is still open
  logic [LENGTH_BITS-1:0]  cycles_left;
  logic [SPACING_BITS-1:0] since_opening;
  logic [SPACING_BITS-1:0] since_closing;
  logic                    opening;
  logic                    close_spacing;
  logic [LENGTH_BITS-1:0]  left_now;
  logic [SPACING_BITS:0]   close_distance;       // from the last close to the close of a window opened now

  // The spacing rules alone keep a new opening out of an open window, because W is below 10.
  assign close_distance = (SPACING_BITS+1)'(since_closing) + (SPACING_BITS+1)'(window_length);
  assign close_spacing = close_distance >= (SPACING_BITS+1)'(WINDOW_SPACING);
  assign opening = tile_hit & (since_opening >= SPACED) & close_spacing;
  assign window_open = opening | window_active;
  assign left_now = window_active ? cycles_left : window_length;
  assign window_close = window_open & (left_now == '0);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      window_active <= 1'b0;
      cycles_left <= '0;
      since_opening <= SPACED;
      since_closing <= SPACED;
    end else begin
      window_active <= window_open & ~window_close;
      cycles_left <= left_now - 1'b1;

      if (opening) begin
        since_opening <= SPACING_BITS'(1);
      end else if (since_opening < SPACED) begin
        since_opening <= since_opening + 1'b1;
      end

      if (window_close) begin
        since_closing <= SPACING_BITS'(1);
      end else if (since_closing < SPACED) begin
        since_closing <= since_closing + 1'b1;
      end
    end
  end

  // HELD REFERENCE
  logic                   reference_clock;
  logic [COARSE_BITS-1:0] held_reference;

  evb_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (opening),
    .scan_en   (scan_en),
    .gated_clk (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    held_reference <= first_coarse;
  end

  assign window_reference = window_active ? held_reference : first_coarse;

endmodule
