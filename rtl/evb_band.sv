// Band partition: two pixel rows from the hit registers to the chain station.
module evb_band
  import evb_pkg::*;
(
  input  logic [BAND_PIXELS-1:0]             hit_valid,
  input  logic [BAND_PIXELS*TIME_BITS-1:0]   hit_time,
  input  logic [BAND_PIXELS*ENERGY_BITS-1:0] hit_energy,
  input  logic [RESULT_BITS-1:0]             result_in,
  output logic [RESULT_BITS-1:0]             result_out,
  input  logic [PRESENCE_BUS_BITS-1:0]       presence_west_in,
  input  logic [PRESENCE_BUS_BITS-1:0]       presence_east_in,
  output logic [PRESENCE_BUS_BITS-1:0]       presence_west_out,
  output logic [PRESENCE_BUS_BITS-1:0]       presence_east_out,
  input  logic [COLUMNS-1:0]                 adjacent_west_in,
  input  logic [COLUMNS-1:0]                 adjacent_east_in,
  output logic [COLUMNS-1:0]                 adjacent_west_out,
  output logic [COLUMNS-1:0]                 adjacent_east_out,
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic [LENGTH_BITS-1:0]             config_window_length,
  input  logic [TICKS_BITS-1:0]              config_window_ticks,
  input  logic                               config_isolation_reject,
  input  logic                               config_copy,
  input  logic                               ring_clk,
  input  logic                               ring_reset,
  input  logic                               ring_shift,
  input  logic                               ring_update,
  input  logic                               ring_capture,
  input  logic                               ring_si,
  output logic                               ring_so,
  input  logic                               scan_en,
  input  logic                               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                         scan_in,        // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                         scan_out
);

  // CORE RESET AND CONFIGURATION BUS
  logic                   core_reset_registered;
  logic                   reset;
  logic [LENGTH_BITS-1:0] window_length;
  logic [TICKS_BITS-1:0]  window_ticks;
  logic                   isolation_reject;

  always_ff @(posedge clk) begin
    core_reset_registered <= core_reset;
    window_length <= config_window_length;
    window_ticks <= config_window_ticks;
    isolation_reject <= config_isolation_reject;
  end

  assign reset = core_reset_registered & ~test_mode;

  // CONFIGURATION RING
  logic [BAND_PIXELS*TRIM_BITS-1:0] pixel_trim;
  logic [BAND_PIXELS-1:0]           pixel_enable;

  evb_ring_segment u_ring_segment (
    .clk          (clk),
    .reset        (reset),
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .config_copy  (config_copy),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pixel_trim   (pixel_trim),
    .pixel_enable (pixel_enable)
  );

  // INPUT AND PRESENCE
  logic [PRESENCE_BITS-1:0]                      presence_word;
  logic [BAND_PIXELS-1:0]                        aligned_valid;
  logic [BAND_PIXELS*TIME_BITS-1:0]              aligned_time;
  logic [BAND_PIXELS*ENERGY_BITS-1:0]            aligned_energy;
  logic [(2*PRESENCE_SLOTS+1)*PRESENCE_BITS-1:0] aligned_words;

  evb_band_input u_input (
    .clk            (clk),
    .reset          (reset),
    .hit_valid      (hit_valid),
    .hit_time       (hit_time),
    .hit_energy     (hit_energy),
    .pixel_trim     (pixel_trim),
    .pixel_enable   (pixel_enable),
    .presence_word  (presence_word),
    .aligned_valid  (aligned_valid),
    .aligned_time   (aligned_time),
    .aligned_energy (aligned_energy)
  );

  evb_presence u_presence (
    .clk               (clk),
    .presence_word     (presence_word),
    .presence_west_in  (presence_west_in),
    .presence_east_in  (presence_east_in),
    .presence_west_out (presence_west_out),
    .presence_east_out (presence_east_out),
    .aligned_words     (aligned_words)
  );

  // WINDOW AND SLOTS
  logic                               window_open;
  logic                               window_close;
  logic [COARSE_BITS-1:0]             window_reference;
  logic                               snapshot_event;
  logic [BAND_PIXELS-1:0]             snapshot_valid;
  logic [BAND_PIXELS*TIME_BITS-1:0]   snapshot_time;
  logic [BAND_PIXELS*ENERGY_BITS-1:0] snapshot_energy;
  logic [COARSE_BITS-1:0]             snapshot_reference;
  logic [DISCARD_BITS-1:0]            snapshot_discards;

  evb_window u_window (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .aligned_words    (aligned_words),
    .window_length    (window_length),
    .window_open      (window_open),
    .window_close     (window_close),
    .window_reference (window_reference)
  );

  evb_slots u_slots (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .aligned_valid      (aligned_valid),
    .aligned_time       (aligned_time),
    .aligned_energy     (aligned_energy),
    .window_open        (window_open),
    .window_close       (window_close),
    .window_reference   (window_reference),
    .snapshot_event     (snapshot_event),
    .snapshot_valid     (snapshot_valid),
    .snapshot_time      (snapshot_time),
    .snapshot_energy    (snapshot_energy),
    .snapshot_reference (snapshot_reference),
    .snapshot_discards  (snapshot_discards)
  );

  // CHECK AND ADJACENCY
  logic                   check_event;
  logic [BAND_PIXELS-1:0] check_flags;
  logic                   qualified_event;
  logic [BAND_PIXELS-1:0] qualified;

  evb_window_check u_window_check (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .snapshot_event     (snapshot_event),
    .snapshot_valid     (snapshot_valid),
    .snapshot_time      (snapshot_time),
    .snapshot_reference (snapshot_reference),
    .window_ticks       (window_ticks),
    .check_event        (check_event),
    .check_flags        (check_flags)
  );

  assign adjacent_west_out = check_flags[0 +: COLUMNS];
  assign adjacent_east_out = check_flags[COLUMNS +: COLUMNS];

  evb_adjacency u_adjacency (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .check_event      (check_event),
    .check_flags      (check_flags),
    .adjacent_west_in (adjacent_west_in),
    .adjacent_east_in (adjacent_east_in),
    .isolation_reject (isolation_reject),
    .qualified_event  (qualified_event),
    .qualified        (qualified)
  );

  // SORTER AND SUMS
  logic                                 sorted_event;
  logic [CANDIDATES*CANDIDATE_BITS-1:0] candidates;
  logic [2*ROW_SUM_BITS-1:0]            row_sums;
  logic [COLUMNS*PARTIAL_SUM_BITS-1:0]  column_sums;
  logic [BAND_COUNT_BITS-1:0]           hit_count;

  evb_sorter u_sorter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .qualified_event (qualified_event),
    .qualified       (qualified),
    .snapshot_time   (snapshot_time),
    .sorted_event    (sorted_event),
    .candidates      (candidates)
  );

  evb_band_sums u_sums (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .qualified_event (qualified_event),
    .qualified       (qualified),
    .snapshot_energy (snapshot_energy),
    .row_sums        (row_sums),
    .column_sums     (column_sums),
    .hit_count       (hit_count)
  );

  // CHAIN STATION
  evb_result_chain u_chain (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (sorted_event),
    .discards    (snapshot_discards),
    .hit_count   (hit_count),
    .row_sums    (row_sums),
    .column_sums (column_sums),
    .candidates  (candidates),
    .result_in   (result_in),
    .result_out  (result_out)
  );

  assign scan_out = '0;

endmodule
