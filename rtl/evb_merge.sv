// Merge of the four bands' sorted candidates into the K earliest of the tile.
module evb_merge
  import evb_pkg::*;
#(
  localparam int ENTRY_BITS = 1 + PIXEL_ID_BITS + TIME_BITS
)
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [4:0]                           event_stage,      // bit s is set s cycles after beat 0 reached the chain
  input  logic [CANDIDATES*CANDIDATE_BITS-1:0] beat_candidates,
  output logic [CANDIDATES-1:0]                earliest_valid,   // the K earliest, in no particular order
  output logic [CANDIDATES*TIME_BITS-1:0]      earliest_time,
  output logic [TIME_BITS-1:0]                 first_time,       // the earliest of all
  output logic [PIXEL_ID_BITS-1:0]             first_pixel
);

  localparam int SORT_LEVELS = $clog2(CANDIDATES);
  localparam int PADDED = 1 << SORT_LEVELS;
  localparam int PAD = PADDED - CANDIDATES;
  localparam int FRONT_DISTANCE = PADDED / 2;
  localparam int LOW_BITS = TIME_BITS - 1;
  localparam int TREE_WIDTH = 1 << $clog2(LOW_BITS);

  // An entry is valid (bit 0), tile pixel (bits 6 to 1) and time (bits 24 to 7).
  typedef logic [CANDIDATES-1:0][ENTRY_BITS-1:0] entry_list;

  // ORDER
  // Lookahead tree over the low 17 time bits. Bit 17 then decides the sign of the modular difference.
  function automatic logic [1:0] compare_low(logic [LOW_BITS-1:0] left, logic [LOW_BITS-1:0] right);
    logic [TREE_WIDTH-1:0] less;
    logic [TREE_WIDTH-1:0] equal;
    less = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < LOW_BITS; bit_index++) begin
      less[bit_index] = !left[bit_index] && right[bit_index];
      equal[bit_index] = left[bit_index] == right[bit_index];
    end
    for (int span = 1; span < TREE_WIDTH; span = span * 2) begin
      for (int node = 0; node < TREE_WIDTH; node = node + 2 * span) begin
        less[node] = less[node+span] || (equal[node+span] && less[node]);
        equal[node] = equal[node+span] && equal[node];
      end
    end
    return {less[0], equal[0]};
  endfunction

  function automatic logic earlier(logic [ENTRY_BITS-1:0] left, logic [ENTRY_BITS-1:0] right);
    logic                     left_valid;
    logic                     right_valid;
    logic [PIXEL_ID_BITS-1:0] left_pixel;
    logic [PIXEL_ID_BITS-1:0] right_pixel;
    logic [TIME_BITS-1:0]     left_time;
    logic [TIME_BITS-1:0]     right_time;
    logic [1:0]               low_order;
    logic                     time_earlier;
    left_valid = left[0];
    right_valid = right[0];
    left_pixel = left[PIXEL_ID_BITS:1];
    right_pixel = right[PIXEL_ID_BITS:1];
    left_time = left[ENTRY_BITS-1:PIXEL_ID_BITS+1];
    right_time = right[ENTRY_BITS-1:PIXEL_ID_BITS+1];
    low_order = compare_low(left_time[LOW_BITS-1:0], right_time[LOW_BITS-1:0]);
    if (left_time[LOW_BITS] != right_time[LOW_BITS]) begin
      time_earlier = !low_order[1];
    end else begin
      time_earlier = low_order[1] || (low_order[0] && left_pixel < right_pixel);
    end
    return (left_valid && !right_valid) || (left_valid == right_valid && time_earlier);
  endfunction

  // NETWORK
  // For two sorted lists, min(upper[i], lower[K-1-i]) gives the K earliest as a bitonic
  // sequence, which a bitonic merger then sorts.
  function automatic entry_list half_clean(entry_list upper, entry_list lower);
    entry_list result;
    for (int place = 0; place < CANDIDATES; place++) begin
      result[place] = earlier(upper[place], lower[CANDIDATES-1-place]) ? upper[place] : lower[CANDIDATES-1-place];
    end
    return result;
  endfunction

  // The sequence is padded at the front to a power of two with entries earlier than any,
  // which never move, so exchanges that touch them are left out.
  function automatic entry_list bitonic_level(entry_list list, int distance);
    entry_list result;
    result = list;
    for (int place = 0; place < CANDIDATES; place++) begin
      if (((PAD + place) & distance) == 0 && place + distance < CANDIDATES) begin
        if (earlier(list[place+distance], list[place])) begin
          result[place] = list[place+distance];
          result[place+distance] = list[place];
        end
      end
    end
    return result;
  endfunction

  // Half cleaner and the first bitonic level in one compare level. The half cleaner takes
  // lower[K-1-i] at place i from some place on, so the level's exchange is known in advance
  // except where it meets an upper entry and a lower one, which is compared beside it.
  function automatic entry_list front_levels(entry_list upper, entry_list lower);
    entry_list             cleaned;
    entry_list             result;
    logic [CANDIDATES-1:0] take_lower;
    logic [CANDIDATES-1:0] cross_earlier;
    logic [CANDIDATES-1:0] exchange;
    for (int place = 0; place < CANDIDATES; place++) begin
      take_lower[place] = !earlier(upper[place], lower[CANDIDATES-1-place]);
      cleaned[place] = take_lower[place] ? lower[CANDIDATES-1-place] : upper[place];
      cross_earlier[place] = 1'b0;
      exchange[place] = 1'b0;
    end
    for (int place = 0; place < CANDIDATES; place++) begin
      if (((PAD + place) & FRONT_DISTANCE) == 0 && place + FRONT_DISTANCE < CANDIDATES) begin
        cross_earlier[place] = earlier(lower[CANDIDATES-1-place-FRONT_DISTANCE], upper[place]);
        exchange[place] = take_lower[place+FRONT_DISTANCE] && (take_lower[place] || cross_earlier[place]);
      end
    end
    result = cleaned;
    for (int place = 0; place < CANDIDATES; place++) begin
      if (exchange[place]) begin
        result[place] = cleaned[place+FRONT_DISTANCE];
        result[place+FRONT_DISTANCE] = cleaned[place];
      end
    end
    return result;
  endfunction

  function automatic entry_list tile_entries(logic [CANDIDATES*CANDIDATE_BITS-1:0] candidates, logic [1:0] band);
    entry_list result;
    logic [CANDIDATE_BITS-1:0] candidate;
    for (int place = 0; place < CANDIDATES; place++) begin
      candidate = candidates[place*CANDIDATE_BITS +: CANDIDATE_BITS];
      result[place] = {candidate[CANDIDATE_BITS-1:LOCAL_ID_BITS+1], band, candidate[LOCAL_ID_BITS:1], candidate[0]};
    end
    return result;
  endfunction

  // BEAT STORE
  // Holds band 3 (beat 0) for the upper pair and band 1 (beat 2) for the lower pair.
  entry_list store;
  logic      store_clock;

  evb_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (event_stage[0] || event_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store <= tile_entries(beat_candidates, {event_stage[0], 1'b1});
  end

  // FRONT STAGE
  // Shared by the upper pair (beat 1, band 2 against band 3) and the lower pair (beat 3,
  // band 0 against band 1).
  entry_list chain_entries;
  entry_list front;
  logic      front_clock;

  assign chain_entries = tile_entries(beat_candidates, {event_stage[1], 1'b0});

  evb_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (event_stage[1] || event_stage[3]),
    .scan_en   (scan_en),
    .gated_clk (front_clock)
  );

  always_ff @(posedge front_clock) begin
    front <= front_levels(store, chain_entries);
  end

  // BACK STAGE
  entry_list back;
  entry_list upper;
  entry_list lower;
  logic      upper_clock;
  logic      lower_clock;

  always_comb begin
    back = front;
    for (int level = 2; level <= SORT_LEVELS; level++) begin
      back = bitonic_level(back, PADDED >> level);
    end
  end

  evb_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (event_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (upper_clock)
  );

  evb_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (event_stage[4]),
    .scan_en   (scan_en),
    .gated_clk (lower_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper <= back;
  end

  always_ff @(posedge lower_clock) begin
    lower <= back;
  end

  // FINAL SELECTION
  // Only the earliest entry and the set matter downstream, so the last merge stops after its
  // half cleaner, in the same cycle as the event time's first stage.
  entry_list             earliest;
  logic [ENTRY_BITS-1:1] first;

  assign earliest = half_clean(upper, lower);
  assign first = earlier(upper[0], lower[0]) ? upper[0][ENTRY_BITS-1:1] : lower[0][ENTRY_BITS-1:1];

  for (genvar place = 0; place < CANDIDATES; place++) begin : g_earliest
    assign earliest_valid[place] = earliest[place][0];
    assign earliest_time[place*TIME_BITS +: TIME_BITS] = earliest[place][ENTRY_BITS-1:PIXEL_ID_BITS+1];
  end

  assign first_time = first[ENTRY_BITS-1:PIXEL_ID_BITS+1];
  assign first_pixel = first[PIXEL_ID_BITS:1];

endmodule
