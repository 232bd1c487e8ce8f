// Event builder top with the four bands, the merge and record path, the event buffer and the ring top.
module evb_top
  import evb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [PIXELS-1:0]                 hit_valid,
  input  logic [PIXELS*TIME_BITS-1:0]       hit_time,
  input  logic [PIXELS*ENERGY_BITS-1:0]     hit_energy,
  output logic [31:0]                       evt_data,
  output logic                              evt_valid,
  output logic                              evt_first,
  input  logic                              evt_ready,
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              ring_din,
  output logic                              ring_dout,
  input  logic                              ring_shift,
  input  logic                              ring_update,
  input  logic                              ring_capture,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [11:0]                       scan_in,
  output logic [11:0]                       scan_out
);

  localparam int ROWS = 2 * BANDS;
  localparam int COUNTER_BITS = 16;
  localparam int STAGES = 12;
  localparam int BAND_TIME_BITS = BAND_PIXELS * TIME_BITS;
  localparam int BAND_ENERGY_BITS = BAND_PIXELS * ENERGY_BITS;

  // RING TOP AND RESETS
  logic                        band_core_reset;
  logic                        core_reset;
  logic [LENGTH_BITS-1:0]      config_window_length;
  logic [TICKS_BITS-1:0]       config_window_ticks;
  logic                        config_isolation_reject;
  logic                        config_copy;
  logic                        isolation_reject;
  logic                        band_ring_shift;
  logic                        band_ring_update;
  logic                        band_ring_capture;
  logic                        band_ring_reset;
  logic [BANDS:0]              ring_chain;          // ring_si of band k is bit k
  logic [SEQUENCE_BITS-1:0]    next_sequence;
  logic [EVENT_INDEX_BITS-1:0] occupancy;
  logic [COUNTER_BITS-1:0]     dropped_events;
  logic [COUNTER_BITS-1:0]     rejected_events;
  logic [COUNTER_BITS-1:0]     discarded_hits;

  assign ring_chain[0] = ring_din;

  evb_ring_top u_ring_top (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .ring_shift              (ring_shift),
    .ring_update             (ring_update),
    .ring_capture            (ring_capture),
    .ring_si                 (ring_chain[BANDS]),
    .ring_dout               (ring_dout),
    .band_ring_shift         (band_ring_shift),
    .band_ring_update        (band_ring_update),
    .band_ring_capture       (band_ring_capture),
    .band_ring_reset         (band_ring_reset),
    .band_core_reset         (band_core_reset),
    .core_reset              (core_reset),
    .config_window_length    (config_window_length),
    .config_window_ticks     (config_window_ticks),
    .config_isolation_reject (config_isolation_reject),
    .config_copy             (config_copy),
    .isolation_reject        (isolation_reject),
    .next_sequence           (next_sequence),
    .occupancy               (occupancy),
    .dropped_events          (dropped_events),
    .rejected_events         (rejected_events),
    .discarded_hits          (discarded_hits)
  );

  // BANDS
  // Link k joins band k and band k + 1. The inputs at the ends of the row are tied to zero.
  logic [BANDS:0][RESULT_BITS-1:0]         result_chain;       // result_in of band k is element k
  logic [BANDS-2:0][PRESENCE_BUS_BITS-1:0] presence_eastward;
  logic [BANDS-2:0][PRESENCE_BUS_BITS-1:0] presence_westward;
  logic [BANDS-2:0][COLUMNS-1:0]           adjacent_eastward;
  logic [BANDS-2:0][COLUMNS-1:0]           adjacent_westward;
  logic [PRESENCE_BUS_BITS-1:0]            row_end_presence_west_unused;
  logic [PRESENCE_BUS_BITS-1:0]            row_end_presence_east_unused;
  logic [COLUMNS-1:0]                      row_end_adjacent_west_unused;
  logic [COLUMNS-1:0]                      row_end_adjacent_east_unused;

  assign result_chain[0] = '0;

  evb_band u_band0 (
    .clk                     (clk),
    .core_reset              (band_core_reset),
    .hit_valid               (hit_valid[0*BAND_PIXELS +: BAND_PIXELS]),
    .hit_time                (hit_time[0*BAND_TIME_BITS +: BAND_TIME_BITS]),
    .hit_energy              (hit_energy[0*BAND_ENERGY_BITS +: BAND_ENERGY_BITS]),
    .result_in               (result_chain[0]),
    .result_out              (result_chain[1]),
    .presence_west_in        ('0),
    .presence_east_in        (presence_westward[0]),
    .presence_west_out       (row_end_presence_west_unused),
    .presence_east_out       (presence_eastward[0]),
    .adjacent_west_in        ('0),
    .adjacent_east_in        (adjacent_westward[0]),
    .adjacent_west_out       (row_end_adjacent_west_unused),
    .adjacent_east_out       (adjacent_eastward[0]),
    .config_window_length    (config_window_length),
    .config_window_ticks     (config_window_ticks),
    .config_isolation_reject (config_isolation_reject),
    .config_copy             (config_copy),
    .ring_clk                (ring_clk),
    .ring_reset              (band_ring_reset),
    .ring_shift              (band_ring_shift),
    .ring_update             (band_ring_update),
    .ring_capture            (band_ring_capture),
    .ring_si                 (ring_chain[0]),
    .ring_so                 (ring_chain[1]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[1:0]),
    .scan_out                (scan_out[1:0])
  );

  evb_band u_band1 (
    .clk                     (clk),
    .core_reset              (band_core_reset),
    .hit_valid               (hit_valid[1*BAND_PIXELS +: BAND_PIXELS]),
    .hit_time                (hit_time[1*BAND_TIME_BITS +: BAND_TIME_BITS]),
    .hit_energy              (hit_energy[1*BAND_ENERGY_BITS +: BAND_ENERGY_BITS]),
    .result_in               (result_chain[1]),
    .result_out              (result_chain[2]),
    .presence_west_in        (presence_eastward[0]),
    .presence_east_in        (presence_westward[1]),
    .presence_west_out       (presence_westward[0]),
    .presence_east_out       (presence_eastward[1]),
    .adjacent_west_in        (adjacent_eastward[0]),
    .adjacent_east_in        (adjacent_westward[1]),
    .adjacent_west_out       (adjacent_westward[0]),
    .adjacent_east_out       (adjacent_eastward[1]),
    .config_window_length    (config_window_length),
    .config_window_ticks     (config_window_ticks),
    .config_isolation_reject (config_isolation_reject),
    .config_copy             (config_copy),
    .ring_clk                (ring_clk),
    .ring_reset              (band_ring_reset),
    .ring_shift              (band_ring_shift),
    .ring_update             (band_ring_update),
    .ring_capture            (band_ring_capture),
    .ring_si                 (ring_chain[1]),
    .ring_so                 (ring_chain[2]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3:2]),
    .scan_out                (scan_out[3:2])
  );

  evb_band u_band2 (
    .clk                     (clk),
    .core_reset              (band_core_reset),
    .hit_valid               (hit_valid[2*BAND_PIXELS +: BAND_PIXELS]),
    .hit_time                (hit_time[2*BAND_TIME_BITS +: BAND_TIME_BITS]),
    .hit_energy              (hit_energy[2*BAND_ENERGY_BITS +: BAND_ENERGY_BITS]),
    .result_in               (result_chain[2]),
    .result_out              (result_chain[3]),
    .presence_west_in        (presence_eastward[1]),
    .presence_east_in        (presence_westward[2]),
    .presence_west_out       (presence_westward[1]),
    .presence_east_out       (presence_eastward[2]),
    .adjacent_west_in        (adjacent_eastward[1]),
    .adjacent_east_in        (adjacent_westward[2]),
    .adjacent_west_out       (adjacent_westward[1]),
    .adjacent_east_out       (adjacent_eastward[2]),
    .config_window_length    (config_window_length),
    .config_window_ticks     (config_window_ticks),
    .config_isolation_reject (config_isolation_reject),
    .config_copy             (config_copy),
    .ring_clk                (ring_clk),
    .ring_reset              (band_ring_reset),
    .ring_shift              (band_ring_shift),
    .ring_update             (band_ring_update),
    .ring_capture            (band_ring_capture),
    .ring_si                 (ring_chain[2]),
    .ring_so                 (ring_chain[3]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[5:4]),
    .scan_out                (scan_out[5:4])
  );

  evb_band u_band3 (
    .clk                     (clk),
    .core_reset              (band_core_reset),
    .hit_valid               (hit_valid[3*BAND_PIXELS +: BAND_PIXELS]),
    .hit_time                (hit_time[3*BAND_TIME_BITS +: BAND_TIME_BITS]),
    .hit_energy              (hit_energy[3*BAND_ENERGY_BITS +: BAND_ENERGY_BITS]),
    .result_in               (result_chain[3]),
    .result_out              (result_chain[4]),
    .presence_west_in        (presence_eastward[2]),
    .presence_east_in        ('0),
    .presence_west_out       (presence_westward[2]),
    .presence_east_out       (row_end_presence_east_unused),
    .adjacent_west_in        (adjacent_eastward[2]),
    .adjacent_east_in        ('0),
    .adjacent_west_out       (adjacent_westward[2]),
    .adjacent_east_out       (row_end_adjacent_east_unused),
    .config_window_length    (config_window_length),
    .config_window_ticks     (config_window_ticks),
    .config_isolation_reject (config_isolation_reject),
    .config_copy             (config_copy),
    .ring_clk                (ring_clk),
    .ring_reset              (band_ring_reset),
    .ring_shift              (band_ring_shift),
    .ring_update             (band_ring_update),
    .ring_capture            (band_ring_capture),
    .ring_si                 (ring_chain[3]),
    .ring_so                 (ring_chain[4]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[7:6]),
    .scan_out                (scan_out[7:6])
  );

  // The flow inserts the top's own chains 8 to 11
  logic [3:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[11:8];
  assign scan_out[11:8] = '0;

  // CHAIN REGISTER
  // Band 3's station is registered with no logic in front. The start bit runs every cycle,
  // the rest only while an event's four beats pass. Every band loads its station with start
  // set, so the start bits of beats 1 to 3 are ignored.
  logic [RESULT_BITS-1:1] chain_beat;
  logic                   chain_start;
  logic [STAGES-1:0]      event_stage;       // bit s is set s cycles after beat 0 reached the chain register
  logic [STAGES-1:1]      stage_history;
  logic                   chain_clock;

  always_ff @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      chain_start <= 1'b0;
      stage_history <= '0;
    end else begin
      chain_start <= result_chain[BANDS][0] && !(|event_stage[2:0]);
      stage_history <= {stage_history[STAGES-2:1], chain_start};
    end
  end

  assign event_stage = {stage_history, chain_start};

  evb_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (result_chain[BANDS][0] || (|event_stage[2:0])),
    .scan_en   (scan_en),
    .gated_clk (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_beat <= result_chain[BANDS][RESULT_BITS-1:1];
  end

  // SUMS
  logic [ROWS*ROW_SUM_BITS-1:0]       row_sums;
  logic [HIT_COUNT_BITS-1:0]          hit_count;
  logic                               event_empty;
  logic [COLUMNS*COLUMN_SUM_BITS-1:0] column_sums;
  logic [TOTAL_ENERGY_BITS-1:0]       total_energy;

  evb_energy u_energy (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .beat_stage       (event_stage[BANDS-1:0]),
    .beat_discarded   (chain_beat[RESULT_COUNT_LSB-1:RESULT_DISCARD_LSB]),
    .beat_count       (chain_beat[RESULT_ROW_LSB-1:RESULT_COUNT_LSB]),
    .beat_row_sums    (chain_beat[RESULT_COLUMN_LSB-1:RESULT_ROW_LSB]),
    .beat_column_sums (chain_beat[RESULT_CANDIDATE_LSB-1:RESULT_COLUMN_LSB]),
    .row_sums         (row_sums),
    .hit_count        (hit_count),
    .event_empty      (event_empty),
    .column_sums      (column_sums),
    .total_energy     (total_energy),
    .discarded_hits   (discarded_hits)
  );

  // MERGE AND EVENT TIME
  logic [CANDIDATES-1:0]            earliest_valid;
  logic [CANDIDATES*TIME_BITS-1:0]  earliest_time;
  logic [TIME_BITS-1:0]             earliest_first_time;
  logic [PIXEL_ID_BITS-1:0]         earliest_first_pixel;
  logic [TIME_BITS-1:0]             event_time;
  logic [PIXEL_ID_BITS-1:0]         first_pixel;
  logic [USED_BITS-1:0]             used;

  evb_merge u_merge (
    .clk             (clk),
    .scan_en         (scan_en),
    .event_stage     (event_stage[4:0]),
    .beat_candidates (chain_beat[RESULT_BITS-1:RESULT_CANDIDATE_LSB]),
    .earliest_valid  (earliest_valid),
    .earliest_time   (earliest_time),
    .first_time      (earliest_first_time),
    .first_pixel     (earliest_first_pixel)
  );

  evb_event_time u_event_time (
    .clk                  (clk),
    .scan_en              (scan_en),
    .time_stage           (event_stage[10:5]),
    .earliest_valid       (earliest_valid),
    .earliest_time        (earliest_time),
    .earliest_first_time  (earliest_first_time),
    .earliest_first_pixel (earliest_first_pixel),
    .event_time           (event_time),
    .first_pixel          (first_pixel),
    .used                 (used)
  );

  // RECORD AND BUFFER
  logic                         write_request;
  logic                         write_first;
  logic                         write_last;
  logic [ROW_BITS-1:0]          write_data;
  logic                         event_drop;
  logic                         buffer_full;
  logic                         read_issue;
  logic                         read_space;
  logic [SRAM_ADDRESS_BITS-1:0] address;
  logic [ROW_BITS-1:0]          read_data;

  evb_record u_record (
    .clk              (clk),
    .reset            (core_reset),
    .row_stage        ({event_stage[11], event_stage[4], event_stage[3]}),
    .isolation_reject (isolation_reject),
    .row_sums         (row_sums),
    .hit_count        (hit_count),
    .event_empty      (event_empty),
    .column_sums      (column_sums),
    .total_energy     (total_energy),
    .event_time       (event_time),
    .first_pixel      (first_pixel),
    .used             (used),
    .buffer_full      (buffer_full),
    .write_request    (write_request),
    .write_first      (write_first),
    .write_last       (write_last),
    .write_data       (write_data),
    .event_drop       (event_drop),
    .next_sequence    (next_sequence),
    .rejected_events  (rejected_events)
  );

  evb_buffer u_buffer (
    .clk            (clk),
    .reset          (core_reset),
    .write_request  (write_request),
    .write_first    (write_first),
    .write_last     (write_last),
    .event_drop     (event_drop),
    .read_space     (read_space),
    .buffer_full    (buffer_full),
    .read_issue     (read_issue),
    .address        (address),
    .occupancy      (occupancy),
    .dropped_events (dropped_events)
  );

  evb_sram u_sram (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write      (write_request),
    .read       (read_issue),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // READOUT
  evb_readout u_readout (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .read_issue (read_issue),
    .read_data  (read_data),
    .read_space (read_space),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .evt_first  (evt_first)
  );

endmodule
