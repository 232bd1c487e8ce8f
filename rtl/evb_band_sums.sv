// Row sums, partial column sums and hit count of the qualified hits, one adder level a cycle.
module evb_band_sums
  import evb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  qualified_event,
  input  logic [BAND_PIXELS-1:0]                qualified,
  input  logic [BAND_PIXELS*ENERGY_BITS-1:0]    snapshot_energy,
  output logic [2*ROW_SUM_BITS-1:0]             row_sums,
  output logic [COLUMNS*PARTIAL_SUM_BITS-1:0]   column_sums,
  output logic [BAND_COUNT_BITS-1:0]            hit_count
);

  localparam int PAIRS = COLUMNS / 2;
  localparam int PAIR_BITS = ENERGY_BITS + 1;
  localparam int QUAD_BITS = ENERGY_BITS + 2;
  localparam int ROW_COUNT_BITS = $clog2(COLUMNS + 1);

  // Kogge-Stone sum, zero-extended operands.
  function automatic logic [ROW_SUM_BITS-1:0] prefix_sum(logic [ROW_SUM_BITS-1:0] augend, logic [ROW_SUM_BITS-1:0] addend);
    logic [ROW_SUM_BITS-1:0] carry_generate;
    logic [ROW_SUM_BITS-1:0] carry_propagate;
    logic [ROW_SUM_BITS-1:0] next_generate;
    logic [ROW_SUM_BITS-1:0] next_propagate;

    carry_generate = augend & addend;
    carry_propagate = augend ^ addend;
    for (int span = 1; span < ROW_SUM_BITS; span = 2 * span) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int bit_index = span; bit_index < ROW_SUM_BITS; bit_index++) begin
        next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index-span]);
        next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-span];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return augend ^ addend ^ {carry_generate[ROW_SUM_BITS-2:0], 1'b0};
  endfunction

  function automatic logic [ROW_COUNT_BITS-1:0] count_row(logic [COLUMNS-1:0] hits);
    logic [1:0] pair_count [PAIRS];
    logic [2:0] quad_count [2];

    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_count[pair] = {1'b0, hits[2*pair]} + {1'b0, hits[2*pair+1]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_count[quad] = {1'b0, pair_count[2*quad]} + {1'b0, pair_count[2*quad+1]};
    end
    return {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
  endfunction

  // MASKED ENERGIES
  logic [ENERGY_BITS-1:0] energy [2][COLUMNS];

  for (genvar row = 0; row < 2; row++) begin : g_energy_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_energy_column
      localparam int PIXEL = COLUMNS * row + column;
      assign energy[row][column] = snapshot_energy[PIXEL*ENERGY_BITS +: ENERGY_BITS] & {ENERGY_BITS{qualified[PIXEL]}};
    end
  end

  // STAGE 1, PAIRS AND COLUMNS
  logic                      stage1_clock;
  logic                      stage1_event;
  logic [PAIR_BITS-1:0]      pair_sum [2][PAIRS];
  logic [ROW_COUNT_BITS-1:0] row_count [2];

  evb_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (qualified_event),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_sums[column*PARTIAL_SUM_BITS +: PARTIAL_SUM_BITS] <= PARTIAL_SUM_BITS'(prefix_sum(ROW_SUM_BITS'(energy[0][column]),
                                                                                               ROW_SUM_BITS'(energy[1][column])));
    end
    for (int row = 0; row < 2; row++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[row][pair] <= PAIR_BITS'(prefix_sum(ROW_SUM_BITS'(energy[row][2*pair]), ROW_SUM_BITS'(energy[row][2*pair+1])));
      end
      row_count[row] <= count_row(qualified[COLUMNS*row +: COLUMNS]);
    end
  end

  // STAGE 2, QUADS AND COUNT
  logic                 stage2_clock;
  logic                 stage2_event;
  logic [QUAD_BITS-1:0] quad_sum [2][2];

  evb_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_event),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int row = 0; row < 2; row++) begin
      for (int quad = 0; quad < 2; quad++) begin
        quad_sum[row][quad] <= QUAD_BITS'(prefix_sum(ROW_SUM_BITS'(pair_sum[row][2*quad]), ROW_SUM_BITS'(pair_sum[row][2*quad+1])));
      end
    end
    hit_count <= BAND_COUNT_BITS'(row_count[0]) + BAND_COUNT_BITS'(row_count[1]);
  end

  // STAGE 3, ROWS
  logic stage3_clock;

  evb_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_event),
    .scan_en   (scan_en),
    .gated_clk (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    for (int row = 0; row < 2; row++) begin
      row_sums[row*ROW_SUM_BITS +: ROW_SUM_BITS] <= prefix_sum(ROW_SUM_BITS'(quad_sum[row][0]), ROW_SUM_BITS'(quad_sum[row][1]));
    end
  end

  // STAGE EVENTS
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage1_event <= 1'b0;
      stage2_event <= 1'b0;
    end else begin
      stage1_event <= qualified_event;
      stage2_event <= stage1_event;
    end
  end

endmodule
