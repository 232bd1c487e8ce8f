// Top ring segment, global configuration, status capture and the reset synchronizers.
module evb_ring_top
  import evb_pkg::*;
#(
  localparam int COUNTER_BITS = 16
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        ring_shift,
  input  logic                        ring_update,
  input  logic                        ring_capture,
  input  logic                        ring_si,         // band 3's ring_so
  output logic                        ring_dout,
  output logic                        band_ring_shift,
  output logic                        band_ring_update,
  output logic                        band_ring_capture,
  output logic                        band_ring_reset,

  output logic                        band_core_reset,
  output logic                        core_reset,      // the top's own copy, one register later
  output logic [LENGTH_BITS-1:0]      config_window_length,
  output logic [TICKS_BITS-1:0]       config_window_ticks,
  output logic                        config_isolation_reject,
  output logic                        config_copy,
  output logic                        isolation_reject,

  input  logic [SEQUENCE_BITS-1:0]    next_sequence,
  input  logic [EVENT_INDEX_BITS-1:0] occupancy,
  input  logic [COUNTER_BITS-1:0]     dropped_events,
  input  logic [COUNTER_BITS-1:0]     rejected_events,
  input  logic [COUNTER_BITS-1:0]     discarded_hits
);

  // SEGMENT LAYOUT
  localparam int WRITABLE_BITS = LENGTH_BITS + TICKS_BITS + 1;
  localparam int VALID_BIT = WRITABLE_BITS;
  localparam int SNAPSHOT_BITS = SEQUENCE_BITS + EVENT_INDEX_BITS + 3 * COUNTER_BITS;
  localparam int SEGMENT_BITS = VALID_BIT + 1 + SNAPSHOT_BITS;

  localparam logic [LENGTH_BITS-1:0] DEFAULT_LENGTH = LENGTH_BITS'(3);
  localparam logic [TICKS_BITS-1:0] DEFAULT_TICKS = TICKS_BITS'(1024);
  localparam logic [WRITABLE_BITS-1:0] DEFAULT_WRITABLE = {1'b0, DEFAULT_TICKS, DEFAULT_LENGTH};
  localparam logic [SEGMENT_BITS-1:0] DEFAULT_SEGMENT = SEGMENT_BITS'(DEFAULT_WRITABLE);

  // RING CLOCK AND RING RESET
  logic ring_clock;
  logic ring_block;
  logic ring_block_seen;
  logic ring_clear_stage1;
  logic ring_clear_stage2;
  logic ring_clear;
  logic ring_active;

  evb_clock_mux u_ring_clock_mux (
    .clk_0   (ring_clk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  evb_reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_block)
  );

  // The block is taken into a register before it stops any ring request, because ring_rst_n
  // falls between edges and every segment must see the same request. The clear follows the
  // block by two ring edges and has no reset of its own, so that a copy the core has
  // already started still reads stable held data.
  always_ff @(posedge ring_clock) begin
    ring_block_seen <= ring_block;
    ring_clear_stage1 <= ring_block;
    ring_clear_stage2 <= ring_clear_stage1;
  end

  assign ring_clear = ring_clear_stage2 && !test_mode;
  assign ring_active = !(ring_block_seen && !test_mode) && !ring_clear;

  assign band_ring_reset = ring_clear;
  assign band_ring_update = ring_update && ring_active;
  assign band_ring_capture = ring_capture && ring_active;
  assign band_ring_shift = ring_shift && ring_active;

  // RING REQUESTS
  logic do_update;
  logic do_capture;
  logic do_shift;
  logic capture_done;
  logic update_toggle;
  logic capture_request;
  logic capture_pending;
  logic acknowledge;
  logic acknowledge_ring;

  assign do_update = band_ring_update;
  assign do_capture = band_ring_capture && !ring_update;
  assign do_shift = band_ring_shift && !ring_update && !ring_capture;

  evb_sync u_acknowledge_sync (
    .clk      (ring_clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  assign capture_done = capture_pending && (acknowledge_ring == capture_request) && ring_active && !do_capture;

  // The ring registers of the top clear asynchronously on the band's ring_reset, so that
  // every segment clears at the same ring edge.
  always_ff @(posedge ring_clock or posedge ring_clear) begin
    if (ring_clear) begin
      update_toggle <= 1'b0;
      capture_request <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      if (do_update) begin
        update_toggle <= !update_toggle;
      end
      if (do_capture) begin
        capture_request <= !capture_request;
        capture_pending <= 1'b1;
      end else if (capture_done) begin
        capture_pending <= 1'b0;
      end
    end
  end

  // SHIFT REGISTER
  logic [SEGMENT_BITS-1:0]  segment;
  logic [SEGMENT_BITS-1:0]  segment_next;
  logic [WRITABLE_BITS-1:0] held;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic                     segment_clock;

  always_comb begin
    segment_next = segment;
    if (do_shift) begin
      segment_next = {ring_si, segment[SEGMENT_BITS-1:1]};
    end
    if (do_capture) begin
      segment_next[WRITABLE_BITS-1:0] = held;
      segment_next[VALID_BIT] = 1'b0;
    end
    // A completion during a shift loads the status fields instead of shifting them
    if (capture_done) begin
      segment_next[SEGMENT_BITS-1:VALID_BIT] = {snapshot, 1'b1};
    end
  end

  // The gates of the cleared registers also run during the clear, so that the clear acts on
  // ring edges too when a simulation starts with it already asserted.
  evb_clock_gate u_segment_gate (
    .clk       (ring_clock),
    .enable    (ring_clear || do_shift || do_capture || capture_done),
    .scan_en   (scan_en),
    .gated_clk (segment_clock)
  );

  always_ff @(posedge segment_clock or posedge ring_clear) begin
    if (ring_clear) begin
      segment <= DEFAULT_SEGMENT;
    end else begin
      segment <= segment_next;
    end
  end

  assign ring_dout = segment[0];

  // HELD CONFIGURATION
  logic held_clock;

  evb_clock_gate u_held_gate (
    .clk       (ring_clock),
    .enable    (ring_clear || do_update),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock or posedge ring_clear) begin
    if (ring_clear) begin
      held <= DEFAULT_WRITABLE;
    end else begin
      held <= segment[WRITABLE_BITS-1:0];
    end
  end

  // CORE RESET
  logic reset_synchronized;
  logic band_reset_register;
  logic core_reset_register;

  evb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (reset_synchronized)
  );

  // rst_n falls between edges, so band_reset_register alone samples it, and the bands, the
  // configuration bus and the top's logic all enter reset from that register in the same
  // cycle.
  always_ff @(posedge clk) begin
    band_reset_register <= reset_synchronized;
    core_reset_register <= band_reset_register;
  end

  // Scan data in these two flops must never reach the reset nets
  assign band_core_reset = band_reset_register && !test_mode;
  assign core_reset = core_reset_register && !test_mode;

  // RING-IN-RESET FLAG
  logic ring_in_reset;

  evb_reset_sync u_ring_flag_sync (
    .clk        (clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_in_reset)
  );

  // UPDATE CROSSING
  logic update_synchronized;
  logic update_seen;
  logic copy_request;
  logic copy_clock;

  evb_sync u_update_sync (
    .clk      (clk),
    .data_in  (update_toggle),
    .data_out (update_synchronized)
  );

  // The detector has no reset and follows the toggle through a core reset, so no copy
  // follows the reset whatever the toggle's parity.
  always_ff @(posedge clk) begin
    update_seen <= update_synchronized;
  end

  assign copy_request = (update_synchronized != update_seen) && !ring_in_reset;

  // ring_in_reset rises between edges, so config_copy alone samples it. The bands copy
  // their trims and enables from config_copy, and the bus registers below load one edge
  // after it, so a copy is whole or not made at all.
  always_ff @(posedge clk or posedge band_core_reset) begin
    if (band_core_reset) begin
      config_copy <= 1'b0;
    end else begin
      config_copy <= copy_request;
    end
  end

  // The gate also runs during reset, so that the defaults load on clock edges too
  evb_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (config_copy || band_core_reset),
    .scan_en   (scan_en),
    .gated_clk (copy_clock)
  );

  // The bus registers clear with band_core_reset, so they hold their defaults until the
  // bands leave reset.
  always_ff @(posedge copy_clock or posedge band_core_reset) begin
    if (band_core_reset) begin
      {config_isolation_reject, config_window_ticks, config_window_length} <= DEFAULT_WRITABLE;
    end else begin
      {config_isolation_reject, config_window_ticks, config_window_length} <= held;
    end
  end

  // The bands register the bus once more, so the top's own copy does too
  always_ff @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      isolation_reject <= 1'b0;
    end else begin
      isolation_reject <= config_isolation_reject;
    end
  end

  // STATUS CROSSING
  logic request_synchronized;
  logic ring_reset_seen;
  logic request_open;
  logic take_snapshot;
  logic snapshot_clock;

  evb_sync u_request_sync (
    .clk      (clk),
    .data_in  (capture_request),
    .data_out (request_synchronized)
  );

  // ring_in_reset rises between edges, so one register takes it for the status crossing,
  // and the acknowledge and the snapshot decide from that register.
  always_ff @(posedge clk) begin
    ring_reset_seen <= ring_in_reset;
  end

  assign request_open = request_synchronized != acknowledge;
  assign take_snapshot = request_open && !core_reset && !ring_reset_seen;

  // The acknowledge and the snapshot have no reset, so a capture left open by a core reset
  // is answered after it, and one answered before it is never reloaded while the ring
  // samples it. During a ring reset the acknowledge follows without a snapshot.
  always_ff @(posedge clk) begin
    if (take_snapshot || ring_reset_seen) begin
      acknowledge <= request_synchronized;
    end
  end

  evb_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take_snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {discarded_hits, rejected_events, dropped_events, occupancy, next_sequence};
  end

endmodule
