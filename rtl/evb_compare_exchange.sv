// Compare-exchange of two sorter entries by modular time, pixel and valid.
module evb_compare_exchange
  import evb_pkg::*;
(
  input  logic [CANDIDATE_BITS-1:0] first,
  input  logic [CANDIDATE_BITS-1:0] second,
  input  logic [1:0][CANDIDATE_BITS-1:0] first_option,
  input  logic                      first_choice,
  input  logic [1:0][CANDIDATE_BITS-1:0] second_option,
  input  logic                      second_choice,
  output logic [CANDIDATE_BITS-1:0] earlier,
  output logic [CANDIDATE_BITS-1:0] later,
  output logic                      earlier_choice,
  output logic                      later_choice
);

  // Each input is one of two options, chosen by the compare level before. Comparing every
  // pairing of the options in parallel with that level leaves only a select mux after it,
  // so two levels fit in one cycle. A level that reads registers gets equal options, and
  // the repeated comparisons merge in synthesis.

  localparam int TREE_BITS = TIME_BITS - 1;            // carry into the sign bit
  localparam int TIME_LSB = LOCAL_ID_BITS + 1;

  // Returns {first first, second first}. The two differ only for two invalid entries, whose
  // contents nothing reads, and for equal pixels, which never meet, so synthesis cannot merge
  // them and each exchange mux keeps its own select net.
  function automatic logic [1:0] order(logic [CANDIDATE_BITS-1:0] one, logic [CANDIDATE_BITS-1:0] other);
    logic [TIME_BITS-1:0]     first_time;
    logic [TIME_BITS-1:0]     second_time;
    logic [LOCAL_ID_BITS-1:0] first_pixel;
    logic [LOCAL_ID_BITS-1:0] second_pixel;
    logic [TIME_BITS-1:0]     bit_propagate;
    logic [TREE_BITS-1:0]     group_generate;
    logic [TREE_BITS-1:0]     group_propagate;
    logic                     negative;
    logic                     equal;
    logic [LOCAL_ID_BITS-1:1] pixel_same;
    logic                     first_pixel_lower;
    logic                     second_pixel_lower;
    logic                     first_first;
    logic                     second_first;

    first_time = one[CANDIDATE_BITS-1:TIME_LSB];
    second_time = other[CANDIDATE_BITS-1:TIME_LSB];
    first_pixel = one[LOCAL_ID_BITS:1];
    second_pixel = other[LOCAL_ID_BITS:1];

    // LOOKAHEAD TREE FOR FIRST + ~SECOND + 1
    bit_propagate = ~(first_time ^ second_time);
    group_generate = first_time[TREE_BITS-1:0] & ~second_time[TREE_BITS-1:0];
    group_propagate = bit_propagate[TREE_BITS-1:0];
    for (int span = 1; span < TREE_BITS; span = 2 * span) begin
      for (int node = 0; node + span < TREE_BITS; node += 2 * span) begin
        group_generate[node] = group_generate[node+span] | (group_propagate[node+span] & group_generate[node]);
        group_propagate[node] = group_propagate[node+span] & group_propagate[node];
      end
    end
    negative = bit_propagate[TIME_BITS-1] ^ (group_generate[0] | group_propagate[0]);
    equal = bit_propagate[TIME_BITS-1] & group_propagate[0];

    // PIXEL ORDER
    pixel_same = ~(first_pixel[LOCAL_ID_BITS-1:1] ^ second_pixel[LOCAL_ID_BITS-1:1]);
    first_pixel_lower = (~first_pixel[3] & second_pixel[3])
                      | (pixel_same[3] & ~first_pixel[2] & second_pixel[2])
                      | (pixel_same[3] & pixel_same[2] & ~first_pixel[1] & second_pixel[1])
                      | (pixel_same[3] & pixel_same[2] & pixel_same[1] & ~first_pixel[0] & second_pixel[0]);
    second_pixel_lower = (first_pixel[3] & ~second_pixel[3])
                       | (pixel_same[3] & first_pixel[2] & ~second_pixel[2])
                       | (pixel_same[3] & pixel_same[2] & first_pixel[1] & ~second_pixel[1])
                       | (pixel_same[3] & pixel_same[2] & pixel_same[1] & first_pixel[0] & ~second_pixel[0]);

    // VALID FIRST, THEN TIME, THEN PIXEL
    first_first = one[0] & (~other[0] | negative | (equal & first_pixel_lower));
    second_first = other[0] & (~one[0] | (~negative & ~equal) | (equal & second_pixel_lower));
    return {first_first, second_first};
  endfunction

  // ORDER OF EVERY PAIRING
  logic [1:0][1:0][1:0] pairing_order;

  for (genvar first_index = 0; first_index < 2; first_index++) begin : g_first
    for (genvar second_index = 0; second_index < 2; second_index++) begin : g_second
      assign pairing_order[first_index][second_index] = order(first_option[first_index], second_option[second_index]);
    end
  end

  // EXCHANGE
  logic [1:0] chosen_order;

  assign chosen_order = first_choice ? (second_choice ? pairing_order[1][1] : pairing_order[1][0])
                                      : (second_choice ? pairing_order[0][1] : pairing_order[0][0]);
  assign earlier_choice = chosen_order[0];
  assign later_choice = chosen_order[1];
  assign earlier = earlier_choice ? second : first;
  assign later = later_choice ? second : first;

endmodule
