// Hit count, row sums, column sums, total energy and discarded hits from the chain beats.
module evb_energy
  import evb_pkg::*;
#(
  localparam int ROWS = 2 * BANDS,
  localparam int COUNTER_BITS = 16
)
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [BANDS-1:0]                     beat_stage,      // bit j is set while the chain register holds beat j
  input  logic [DISCARD_BITS-1:0]              beat_discarded,
  input  logic [BAND_COUNT_BITS-1:0]           beat_count,
  input  logic [2*ROW_SUM_BITS-1:0]            beat_row_sums,
  input  logic [COLUMNS*PARTIAL_SUM_BITS-1:0]  beat_column_sums,
  output logic [ROWS*ROW_SUM_BITS-1:0]         row_sums,        // valid with beat 3
  output logic [HIT_COUNT_BITS-1:0]            hit_count,       // valid with beat 3
  output logic                                 event_empty,     // valid with beat 3
  output logic [COLUMNS*COLUMN_SUM_BITS-1:0]   column_sums,     // valid after beat 3
  output logic [TOTAL_ENERGY_BITS-1:0]         total_energy,    // valid after beat 3
  output logic [COUNTER_BITS-1:0]              discarded_hits
);

  // ROW SUM STORES
  // Beat j carries band 3 - j. Bands 3 to 1 are held here and band 0 comes straight from the chain.
  for (genvar band = 1; band < BANDS; band++) begin : g_store
    logic                      store_clock;
    logic [2*ROW_SUM_BITS-1:0] band_rows;

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_stage[BANDS-1-band]),
      .scan_en   (scan_en),
      .gated_clk (store_clock)
    );

    always_ff @(posedge store_clock) begin
      band_rows <= beat_row_sums;
    end
  end

  assign row_sums = {g_store[3].band_rows, g_store[2].band_rows, g_store[1].band_rows, beat_row_sums};

  // ACCUMULATORS
  logic                         accumulate_clock;
  logic [HIT_COUNT_BITS-1:0]    count_sum;
  logic [HIT_COUNT_BITS-1:0]    count_base;
  logic [TOTAL_ENERGY_BITS-1:0] energy_base;
  logic [TOTAL_ENERGY_BITS-1:0] beat_energy;

  evb_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (|beat_stage),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clock)
  );

  assign count_base = beat_stage[0] ? '0 : count_sum;
  assign energy_base = beat_stage[0] ? '0 : total_energy;
  assign beat_energy = TOTAL_ENERGY_BITS'(beat_row_sums[ROW_SUM_BITS-1:0])
                     + TOTAL_ENERGY_BITS'(beat_row_sums[2*ROW_SUM_BITS-1:ROW_SUM_BITS]);

  always_ff @(posedge accumulate_clock) begin
    count_sum <= count_base + HIT_COUNT_BITS'(beat_count);
    total_energy <= energy_base + beat_energy;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [COLUMN_SUM_BITS-1:0] column_total;
    logic [COLUMN_SUM_BITS-1:0] column_base;

    assign column_base = beat_stage[0] ? '0 : column_total;

    always_ff @(posedge accumulate_clock) begin
      column_total <= column_base + COLUMN_SUM_BITS'(beat_column_sums[column*PARTIAL_SUM_BITS +: PARTIAL_SUM_BITS]);
    end

    assign column_sums[column*COLUMN_SUM_BITS +: COLUMN_SUM_BITS] = column_total;
  end

  // EVENT HIT COUNT
  assign hit_count = count_sum + HIT_COUNT_BITS'(beat_count);
  assign event_empty = (count_sum == '0) && (beat_count == '0);

  // DISCARDED HITS
  logic [COUNTER_BITS:0] discarded_sum;

  assign discarded_sum = {1'b0, discarded_hits} + (COUNTER_BITS + 1)'(beat_discarded);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      discarded_hits <= '0;
    end else if (|beat_stage) begin
      discarded_hits <= discarded_sum[COUNTER_BITS] ? '1 : discarded_sum[COUNTER_BITS-1:0];
    end
  end

endmodule
