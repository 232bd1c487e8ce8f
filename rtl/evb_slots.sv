// First hit of each pixel in the window, the snapshot at the close and the discard count.
module evb_slots
  import evb_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [BAND_PIXELS-1:0]             aligned_valid,
  input  logic [BAND_PIXELS*TIME_BITS-1:0]   aligned_time,
  input  logic [BAND_PIXELS*ENERGY_BITS-1:0] aligned_energy,
  input  logic                               window_open,
  input  logic                               window_close,
  input  logic [COARSE_BITS-1:0]             window_reference,
  output logic                               snapshot_event,
  output logic [BAND_PIXELS-1:0]             snapshot_valid,
  output logic [BAND_PIXELS*TIME_BITS-1:0]   snapshot_time,
  output logic [BAND_PIXELS*ENERGY_BITS-1:0] snapshot_energy,
  output logic [COARSE_BITS-1:0]             snapshot_reference,
  output logic [DISCARD_BITS-1:0]            snapshot_discards
);

  localparam int HIT_COUNT_WIDTH = $clog2(BAND_PIXELS + 1);

  // SLOTS
  logic [BAND_PIXELS-1:0]             slot_valid;
  logic [BAND_PIXELS*TIME_BITS-1:0]   slot_time;
  logic [BAND_PIXELS*ENERGY_BITS-1:0] slot_energy;

  for (genvar pixel = 0; pixel < BAND_PIXELS; pixel++) begin : g_slot
    logic                   enable;
    logic                   slot_clock;
    logic                   slot_hit_valid;
    logic [TIME_BITS-1:0]   slot_hit_time;
    logic [ENERGY_BITS-1:0] slot_hit_energy;

    // The close also loads the data, which nothing reads once the slot is empty.
    // Reset opens the gate too, so that the registers behind it clear even where the reset is
    // already high at power-up and never rises.
    assign enable = reset | window_close | (window_open & aligned_valid[pixel] & ~slot_hit_valid);

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock or posedge reset) begin
      if (reset) begin
        slot_hit_valid <= 1'b0;
      end else begin
        slot_hit_valid <= ~window_close;
      end
    end

    always_ff @(posedge slot_clock) begin
      slot_hit_time <= aligned_time[pixel*TIME_BITS +: TIME_BITS];
      slot_hit_energy <= aligned_energy[pixel*ENERGY_BITS +: ENERGY_BITS];
    end

    assign slot_valid[pixel] = slot_hit_valid;
    assign slot_time[pixel*TIME_BITS +: TIME_BITS] = slot_hit_time;
    assign slot_energy[pixel*ENERGY_BITS +: ENERGY_BITS] = slot_hit_energy;
  end

  // DISCARD COUNT
  logic [HIT_COUNT_WIDTH-1:0] outside_hits;
  logic [HIT_COUNT_WIDTH-1:0] discards_pending;
  logic [DISCARD_BITS-1:0]    discard_count;
  logic [DISCARD_BITS:0]      discard_total;
  logic [DISCARD_BITS-1:0]    discard_saturated;

  // Adder tree over the sixteen valid bits.
  function automatic logic [HIT_COUNT_WIDTH-1:0] count_hits(logic [BAND_PIXELS-1:0] hits);
    logic [1:0] pair_count [8];
    logic [2:0] quad_count [4];
    logic [3:0] octet_count [2];

    for (int pair = 0; pair < 8; pair++) begin
      pair_count[pair] = {1'b0, hits[2*pair]} + {1'b0, hits[2*pair+1]};
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_count[quad] = {1'b0, pair_count[2*quad]} + {1'b0, pair_count[2*quad+1]};
    end
    for (int octet = 0; octet < 2; octet++) begin
      octet_count[octet] = {1'b0, quad_count[2*octet]} + {1'b0, quad_count[2*octet+1]};
    end
    return {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
  endfunction

  assign outside_hits = count_hits(aligned_valid);

  assign discard_total = (DISCARD_BITS+1)'(discard_count) + (DISCARD_BITS+1)'(discards_pending);
  assign discard_saturated = discard_total[DISCARD_BITS] ? '1 : discard_total[DISCARD_BITS-1:0];

  // The close cycle lies inside the window, so the count restarts from zero after it.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      discards_pending <= '0;
      discard_count <= '0;
    end else begin
      discards_pending <= window_open ? '0 : outside_hits;
      discard_count <= window_close ? '0 : discard_saturated;
    end
  end

  // SNAPSHOT
  logic snapshot_clock;

  evb_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (window_close),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int pixel = 0; pixel < BAND_PIXELS; pixel++) begin
      snapshot_valid[pixel] <= slot_valid[pixel] | aligned_valid[pixel];
      snapshot_time[pixel*TIME_BITS +: TIME_BITS] <= slot_valid[pixel] ? slot_time[pixel*TIME_BITS +: TIME_BITS]
                                                                       : aligned_time[pixel*TIME_BITS +: TIME_BITS];
      snapshot_energy[pixel*ENERGY_BITS +: ENERGY_BITS] <= slot_valid[pixel] ? slot_energy[pixel*ENERGY_BITS +: ENERGY_BITS]
                                                                             : aligned_energy[pixel*ENERGY_BITS +: ENERGY_BITS];
    end
    snapshot_reference <= window_reference;
    snapshot_discards <= discard_saturated;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      snapshot_event <= 1'b0;
    end else begin
      snapshot_event <= window_close;
    end
  end

endmodule
