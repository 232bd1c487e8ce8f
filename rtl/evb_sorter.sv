// Sorting network that keeps the band's earliest qualified hits, two compare levels a cycle.
module evb_sorter
  import evb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 qualified_event,
  input  logic [BAND_PIXELS-1:0]               qualified,
  input  logic [BAND_PIXELS*TIME_BITS-1:0]     snapshot_time,
  output logic                                 sorted_event,
  output logic [CANDIDATES*CANDIDATE_BITS-1:0] candidates
);

  localparam int LANES = BAND_PIXELS;
  localparam int STAGES = 5;
  localparam bit WIDE = CANDIDATES > 4;              // two groups of eight instead of four of four
  localparam int LEVELS = WIDE ? 10 : 9;
  localparam int GROUP = WIDE ? 8 : 4;

  // NETWORKS
  // The partner of every lane at each compare level. The lower lane of a pair takes the
  // earlier entry, and a lane paired with itself passes through. Four groups of four are
  // sorted and merged twice, or two groups of eight are sorted and merged once. A merge
  // takes the earlier of entry i of one list and entry n - 1 - i of the other, n being the
  // list length, and sorts the bitonic sequence that this leaves.
  function automatic int partner(int level, int lane);
    int position;

    if (WIDE) begin
      position = lane % 8;
      case (level)
        1: return lane ^ 1;
        2: return lane ^ 2;
        3: return (position % 4 == 1 || position % 4 == 2) ? lane ^ 3 : lane;
        4: return lane ^ 4;
        5: return (position >= 2 && position <= 5) ? (position < 4 ? lane + 2 : lane - 2) : lane;
        6: return (position >= 1 && position <= 6) ? (position % 2 == 1 ? lane + 1 : lane - 1) : lane;
        7: return 15 - lane;
        8: return lane < 8 ? lane ^ 4 : lane;
        9: return lane < 8 ? lane ^ 2 : lane;
        default: return lane < 8 ? lane ^ 1 : lane;
      endcase
    end

    position = lane % 4;
    case (level)
      1: return lane ^ 1;
      2: return lane ^ 2;
      3: return (position == 1 || position == 2) ? lane ^ 3 : lane;
      4: return (lane & 8) + 7 - (lane % 8);
      5: return (lane & 4) == 0 ? lane ^ 2 : lane;
      6: return (lane & 4) == 0 ? lane ^ 1 : lane;
      7: return (lane & 4) == 0 ? 11 - lane : lane;
      8: return lane < 4 ? lane ^ 2 : lane;
      default: return lane < 4 ? lane ^ 1 : lane;
    endcase
  endfunction

  // A merge keeps only the first K entries of each sorted list, so the entries behind them
  // enter the merge as invalid.
  function automatic bit dropped(int level, int lane);
    if (WIDE) begin
      return level == 7 && (lane % GROUP) >= CANDIDATES;
    end
    return (level == 4 || (level == 7 && (lane % 8) < GROUP)) && (lane % GROUP) >= CANDIDATES;
  endfunction

  // INPUT ENTRIES
  logic [CANDIDATE_BITS-1:0] input_entry [LANES];
  logic [STAGES:1]           stage_event;

  // Invalid entries keep their time and pixel and are cleared only at the output, so that the
  // qualified flags load just the compare selects of the first level.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    assign input_entry[lane] = {snapshot_time[lane*TIME_BITS +: TIME_BITS], LOCAL_ID_BITS'(lane), qualified[lane]};
  end

  // COMPARE LEVELS
  // Stage s holds the result of levels 2s - 1 and 2s, and level 2s + 1 reads it. The first
  // level of a stage also passes on, for every lane, the two entries it chose between and its
  // select, so that the second level compares them while the first level still chooses.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    logic [CANDIDATE_BITS-1:0]      entry_in [LANES];
    logic [1:0][CANDIDATE_BITS-1:0] option_in [LANES];
    logic                           choice_in [LANES];
    logic [CANDIDATE_BITS-1:0]      entry_out [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_link
      if (dropped(level, lane)) begin : g_dropped
        assign entry_in[lane] = '0;
        assign option_in[lane] = '0;
        assign choice_in[lane] = 1'b0;
      end else if (level % 2 == 0) begin : g_second
        assign entry_in[lane] = g_level[level-1].entry_out[lane];
        assign option_in[lane] = g_level[level-1].g_forward.option_out[lane];
        assign choice_in[lane] = g_level[level-1].g_forward.choice_out[lane];
      end else begin : g_first
        if (level == 1) begin : g_input
          assign entry_in[lane] = input_entry[lane];
        end else begin : g_registered
          assign entry_in[lane] = g_stage[level/2].stage_entry[lane];
        end
        assign option_in[lane] = {2{entry_in[lane]}};
        assign choice_in[lane] = 1'b0;
      end
    end

    if (level % 2 == 1 && level < LEVELS) begin : g_forward
      logic [1:0][CANDIDATE_BITS-1:0] option_out [LANES];
      logic                           choice_out [LANES];

      for (genvar lane = 0; lane < LANES; lane++) begin : g_exchange
        localparam int PARTNER = partner(level, lane);

        if (PARTNER == lane) begin : g_pass
          assign entry_out[lane] = entry_in[lane];
          assign option_out[lane] = {2{entry_in[lane]}};
          assign choice_out[lane] = 1'b0;
        end else if (PARTNER > lane) begin : g_pair
          evb_compare_exchange u_exchange (
            .first          (entry_in[lane]),
            .second         (entry_in[PARTNER]),
            .first_option   (option_in[lane]),
            .first_choice   (choice_in[lane]),
            .second_option  (option_in[PARTNER]),
            .second_choice  (choice_in[PARTNER]),
            .earlier        (entry_out[lane]),
            .later          (entry_out[PARTNER]),
            .earlier_choice (choice_out[lane]),
            .later_choice   (choice_out[PARTNER])
          );

          assign option_out[lane] = {entry_in[PARTNER], entry_in[lane]};
          assign option_out[PARTNER] = {entry_in[PARTNER], entry_in[lane]};
        end
      end
    end else begin : g_final
      for (genvar lane = 0; lane < LANES; lane++) begin : g_exchange
        localparam int PARTNER = partner(level, lane);

        if (PARTNER == lane) begin : g_pass
          assign entry_out[lane] = entry_in[lane];
        end else if (PARTNER > lane) begin : g_pair
          // The last level of a stage feeds a register and needs no selects.
          /* verilator lint_off PINCONNECTEMPTY */
          evb_compare_exchange u_exchange (
            .first          (entry_in[lane]),
            .second         (entry_in[PARTNER]),
            .first_option   (option_in[lane]),
            .first_choice   (choice_in[lane]),
            .second_option  (option_in[PARTNER]),
            .second_choice  (choice_in[PARTNER]),
            .earlier        (entry_out[lane]),
            .later          (entry_out[PARTNER]),
            .earlier_choice (),
            .later_choice   ()
          );
          /* verilator lint_on PINCONNECTEMPTY */
        end
      end
    end
  end

  // PIPELINE STAGES
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int LAST_LEVEL = 2 * stage < LEVELS ? 2 * stage : LEVELS;
    logic                      enable;
    logic                      stage_clock;
    logic [CANDIDATE_BITS-1:0] stage_entry [LANES];

    if (stage == 1) begin : g_first
      assign enable = qualified_event;
    end else begin : g_later
      assign enable = stage_event[stage-1];
    end

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      for (int lane = 0; lane < LANES; lane++) begin
        stage_entry[lane] <= g_level[LAST_LEVEL].entry_out[lane];
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage_event <= '0;
    end else begin
      stage_event <= {stage_event[STAGES-1:1], qualified_event};
    end
  end

  // OUTPUT
  for (genvar place = 0; place < CANDIDATES; place++) begin : g_output
    logic [CANDIDATE_BITS-1:0] entry;

    assign entry = g_stage[STAGES].stage_entry[place];
    assign candidates[place*CANDIDATE_BITS +: CANDIDATE_BITS] = entry & {CANDIDATE_BITS{entry[0]}};
  end

  assign sorted_event = stage_event[STAGES];

endmodule
