// Event time as the rounded mean of the valid candidates' offsets from the earliest.
module evb_event_time
  import evb_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [5:0]                      time_stage,           // bit j is event stage 5 + j
  input  logic [CANDIDATES-1:0]           earliest_valid,
  input  logic [CANDIDATES*TIME_BITS-1:0] earliest_time,
  input  logic [TIME_BITS-1:0]            earliest_first_time,
  input  logic [PIXEL_ID_BITS-1:0]        earliest_first_pixel,
  output logic [TIME_BITS-1:0]            event_time,           // valid after stage 10
  output logic [PIXEL_ID_BITS-1:0]        first_pixel,          // valid after stage 5
  output logic [USED_BITS-1:0]            used                  // valid after stage 5
);

  localparam int NUMBER_BITS = $clog2(CANDIDATES + 1);
  localparam int SUM_BITS = TIME_BITS + $clog2(CANDIDATES);
  localparam int OPERANDS = CANDIDATES + NUMBER_BITS + 1;
  localparam int DIVIDE_ROUNDS = 3;
  localparam int DIVIDE_STEPS = TIME_BITS / DIVIDE_ROUNDS;

  // CANDIDATES USED
  logic [NUMBER_BITS-1:0] valid_count;
  logic [NUMBER_BITS-1:0] count;
  logic [CANDIDATES-1:0]  member_valid;
  logic [TIME_BITS-1:0]   member_time [0:CANDIDATES-1];
  logic [TIME_BITS-1:0]   first_time;
  logic                   member_clock;

  always_comb begin
    valid_count = '0;
    for (int place = 0; place < CANDIDATES; place++) begin
      valid_count = valid_count + NUMBER_BITS'(earliest_valid[place]);
    end
  end

  evb_clock_gate u_member_gate (
    .clk       (clk),
    .enable    (time_stage[0]),
    .scan_en   (scan_en),
    .gated_clk (member_clock)
  );

  always_ff @(posedge member_clock) begin
    count <= valid_count;
    member_valid <= earliest_valid;
    first_time <= earliest_first_time;
    first_pixel <= earliest_first_pixel;
  end

  for (genvar place = 0; place < CANDIDATES; place++) begin : g_member
    always_ff @(posedge member_clock) begin
      member_time[place] <= earliest_valid[place] ? earliest_time[place*TIME_BITS +: TIME_BITS] : '0;
    end
  end

  assign used = USED_BITS'(count);

  // ROUNDED SUM
  // The offsets are summed without a subtraction for each. The sum of (t - t0) mod 2^18 equals
  // the sum of t, plus -n * t0 as complemented partial products, plus 2^18 for each t below t0.
  // The half divisor joins them, so the division below rounds halves up.
  logic [CANDIDATES-1:0]  below_first;
  logic [NUMBER_BITS-1:0] wraps;
  logic [NUMBER_BITS-1:0] count_ones;
  logic [TIME_BITS-1:0]   small_terms;

  for (genvar place = 0; place < CANDIDATES; place++) begin : g_below
    assign below_first[place] = member_valid[place] && member_time[place] < first_time;
  end

  always_comb begin
    wraps = '0;
    count_ones = '0;
    for (int place = 0; place < CANDIDATES; place++) begin
      wraps = wraps + NUMBER_BITS'(below_first[place]);
    end
    for (int position = 0; position < NUMBER_BITS; position++) begin
      count_ones = count_ones + NUMBER_BITS'(count[position]);
    end
  end

  assign small_terms = TIME_BITS'(count_ones) + TIME_BITS'(count >> 1);

  function automatic int rows_after(int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int carry_save_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int CSA_LEVELS = carry_save_levels();

  // Written out as a Kogge-Stone tree, so that adder extraction finds no full-adder chain in it
  function automatic logic [SUM_BITS-1:0] prefix_sum(logic [SUM_BITS-1:0] left, logic [SUM_BITS-1:0] right);
    logic [SUM_BITS-1:0] group_generate;
    logic [SUM_BITS-1:0] group_propagate;
    logic [SUM_BITS-1:0] carry;
    group_generate = left & right;
    group_propagate = left ^ right;
    for (int span = 1; span < SUM_BITS; span = span * 2) begin
      for (int position = SUM_BITS - 1; position >= span; position--) begin
        group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position-span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position-span];
      end
    end
    carry = {group_generate[SUM_BITS-2:0], 1'b0};
    return (left ^ right) ^ carry;
  endfunction

  logic [SUM_BITS-1:0] dividend;

  for (genvar level = 0; level <= CSA_LEVELS; level++) begin : g_csa
    logic [SUM_BITS-1:0] rows [0:OPERANDS-1];

    if (level == 0) begin : g_operands
      for (genvar place = 0; place < CANDIDATES; place++) begin : g_time
        assign rows[place] = SUM_BITS'(member_time[place]);
      end
      for (genvar position = 0; position < NUMBER_BITS; position++) begin : g_product
        assign rows[CANDIDATES+position] = count[position] ? ~(SUM_BITS'(first_time) << position) : '0;
      end
      // The wrap count arrives late from its compares, so it goes last and joins one level down
      assign rows[OPERANDS-1] = SUM_BITS'({wraps, small_terms});
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [SUM_BITS-1:0] a;
        logic [SUM_BITS-1:0] b;
        logic [SUM_BITS-1:0] c;

        assign a = g_csa[level-1].rows[3*group];
        assign b = g_csa[level-1].rows[3*group+1];
        assign c = g_csa[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign rows[rest-GROUPS] = g_csa[level-1].rows[rest];
      end

      for (genvar spare = ABOVE - GROUPS; spare < OPERANDS; spare++) begin : g_spare
        assign rows[spare] = '0;
      end
    end
  end

  assign dividend = prefix_sum(g_csa[CSA_LEVELS].rows[0], g_csa[CSA_LEVELS].rows[1]);

  // DIVISION TABLES
  // The remainder is kept one-hot, so each restoring step is a single AND-OR on it. The
  // tables follow from the count alone and settle before the steps need them.
  logic [CANDIDATES-1:0] next_remainder [0:CANDIDATES-1][0:1];
  logic                  next_quotient  [0:CANDIDATES-1][0:1];

  always_comb begin
    int trial;
    int kept;
    for (int remainder = 0; remainder < CANDIDATES; remainder++) begin
      for (int dividend_bit = 0; dividend_bit < 2; dividend_bit++) begin
        trial = 2 * remainder + dividend_bit;
        next_quotient[remainder][dividend_bit] = trial >= int'(count);
        kept = (trial >= int'(count)) ? trial - int'(count) : trial;
        next_remainder[remainder][dividend_bit] = '0;
        for (int value = 0; value < CANDIDATES; value++) begin
          next_remainder[remainder][dividend_bit][value] = kept == value;
        end
      end
    end
  end

  // DIVISION
  // Six quotient bits in each of three cycles on one register. The dividend is below
  // count * 2^18, so its bits above 17 are the first remainder.
  logic [CANDIDATES-1:0] remainder;            // one-hot
  logic [TIME_BITS-1:0]  quotient;             // dividend bits still to use, quotient bits behind them
  logic [CANDIDATES-1:0] remainder_next;
  logic [TIME_BITS-1:0]  quotient_next;
  logic [CANDIDATES-1:0] remainder_first;
  logic                  divide_clock;

  always_comb begin
    logic [CANDIDATES-1:0] stepped;
    logic                  quotient_bit;
    logic                  dividend_bit;
    remainder_next = remainder;
    quotient_next = quotient;
    for (int step = 0; step < DIVIDE_STEPS; step++) begin
      dividend_bit = quotient_next[TIME_BITS-1];
      stepped = '0;
      quotient_bit = 1'b0;
      for (int value = 0; value < CANDIDATES; value++) begin
        stepped = stepped | ({CANDIDATES{remainder_next[value]}} & next_remainder[value][dividend_bit]);
        quotient_bit = quotient_bit | (remainder_next[value] & next_quotient[value][dividend_bit]);
      end
      remainder_next = stepped;
      quotient_next = {quotient_next[TIME_BITS-2:0], quotient_bit};
    end
  end

  always_comb begin
    remainder_first = '0;
    for (int value = 0; value < CANDIDATES; value++) begin
      remainder_first[value] = dividend[SUM_BITS-1:TIME_BITS] == (SUM_BITS - TIME_BITS)'(value);
    end
  end

  evb_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (|time_stage[4:1]),
    .scan_en   (scan_en),
    .gated_clk (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (time_stage[1]) begin
      remainder <= remainder_first;
      quotient <= dividend[TIME_BITS-1:0];
    end else begin
      remainder <= remainder_next;
      quotient <= quotient_next;
    end
  end

  // EVENT TIME
  logic time_clock;

  evb_clock_gate u_time_gate (
    .clk       (clk),
    .enable    (time_stage[5]),
    .scan_en   (scan_en),
    .gated_clk (time_clock)
  );

  always_ff @(posedge time_clock) begin
    event_time <= first_time + quotient;
  end

endmodule
