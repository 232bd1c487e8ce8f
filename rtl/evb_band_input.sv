// Hit registers, offset trim, presence word and the delay to age 3.
module evb_band_input
  import evb_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [BAND_PIXELS-1:0]             hit_valid,
  input  logic [BAND_PIXELS*TIME_BITS-1:0]   hit_time,
  input  logic [BAND_PIXELS*ENERGY_BITS-1:0] hit_energy,
  input  logic [BAND_PIXELS*TRIM_BITS-1:0]   pixel_trim,
  input  logic [BAND_PIXELS-1:0]             pixel_enable,
  output logic [PRESENCE_BITS-1:0]           presence_word,
  output logic [BAND_PIXELS-1:0]             aligned_valid,
  output logic [BAND_PIXELS*TIME_BITS-1:0]   aligned_time,
  output logic [BAND_PIXELS*ENERGY_BITS-1:0] aligned_energy
);

  // Kogge-Stone sum of the time and the sign-extended trim.
  function automatic logic [TIME_BITS-1:0] trim_sum(logic [TIME_BITS-1:0] time_value, logic [TRIM_BITS-1:0] trim);
    logic [TIME_BITS-1:0] addend;
    logic [TIME_BITS-1:0] carry_generate;
    logic [TIME_BITS-1:0] carry_propagate;
    logic [TIME_BITS-1:0] next_generate;
    logic [TIME_BITS-1:0] next_propagate;

    addend = {{(TIME_BITS-TRIM_BITS){trim[TRIM_BITS-1]}}, trim};
    carry_generate = time_value & addend;
    carry_propagate = time_value ^ addend;
    for (int span = 1; span < TIME_BITS; span = 2 * span) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int bit_index = span; bit_index < TIME_BITS; bit_index++) begin
        next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index-span]);
        next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-span];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return time_value ^ addend ^ {carry_generate[TIME_BITS-2:0], 1'b0};
  endfunction

  // INPUT REGISTER
  logic [BAND_PIXELS-1:0]             hit_register_valid;
  logic [BAND_PIXELS*TIME_BITS-1:0]   hit_register_time;
  logic [BAND_PIXELS*ENERGY_BITS-1:0] hit_register_energy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      hit_register_valid <= '0;
    end else begin
      hit_register_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_register_time <= hit_time;
    hit_register_energy <= hit_energy;
  end

  // PRESENCE WORD
  logic [BAND_PIXELS-1:0] counted;
  logic [BAND_PIXELS-1:0] lowest;
  logic [COARSE_BITS-1:0] lowest_coarse;

  assign counted = hit_register_valid & pixel_enable;
  assign lowest[0] = counted[0];

  for (genvar pixel = 1; pixel < BAND_PIXELS; pixel++) begin : g_lowest
    assign lowest[pixel] = counted[pixel] & ~|counted[pixel-1:0];
  end

  always_comb begin
    lowest_coarse = '0;
    for (int pixel = 0; pixel < BAND_PIXELS; pixel++) begin
      lowest_coarse = lowest_coarse | (hit_register_time[pixel*TIME_BITS+FINE_BITS +: COARSE_BITS] & {COARSE_BITS{lowest[pixel]}});
    end
  end

  assign presence_word = {lowest_coarse, |counted};

  // TRIM REGISTER, AGE 1
  logic [BAND_PIXELS-1:0]             trimmed_valid;
  logic [BAND_PIXELS*TIME_BITS-1:0]   trimmed_time;
  logic [BAND_PIXELS*ENERGY_BITS-1:0] trimmed_energy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      trimmed_valid <= '0;
    end else begin
      trimmed_valid <= counted;
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < BAND_PIXELS; pixel++) begin
      trimmed_time[pixel*TIME_BITS +: TIME_BITS] <= trim_sum(hit_register_time[pixel*TIME_BITS +: TIME_BITS],
                                                             pixel_trim[pixel*TRIM_BITS +: TRIM_BITS]);
    end
    trimmed_energy <= hit_register_energy;
  end

  // ALIGNMENT, AGES 2 AND 3
  logic [BAND_PIXELS-1:0]             delayed_valid;
  logic [BAND_PIXELS*TIME_BITS-1:0]   delayed_time;
  logic [BAND_PIXELS*ENERGY_BITS-1:0] delayed_energy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      delayed_valid <= '0;
      aligned_valid <= '0;
    end else begin
      delayed_valid <= trimmed_valid;
      aligned_valid <= delayed_valid;
    end
  end

  always_ff @(posedge clk) begin
    delayed_time <= trimmed_time;
    delayed_energy <= trimmed_energy;
    aligned_time <= delayed_time;
    aligned_energy <= delayed_energy;
  end

endmodule
