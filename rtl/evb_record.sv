// Record rows, sequence numbers and the write requests of each event.
module evb_record
  import evb_pkg::*;
#(
  localparam int ROWS = 2 * BANDS,
  localparam int COUNTER_BITS = 16
)
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [2:0]                         row_stage,       // event stages 3, 4 and 11
  input  logic                               isolation_reject,
  input  logic [ROWS*ROW_SUM_BITS-1:0]       row_sums,
  input  logic [HIT_COUNT_BITS-1:0]          hit_count,
  input  logic                               event_empty,
  input  logic [COLUMNS*COLUMN_SUM_BITS-1:0] column_sums,
  input  logic [TOTAL_ENERGY_BITS-1:0]       total_energy,
  input  logic [TIME_BITS-1:0]               event_time,
  input  logic [PIXEL_ID_BITS-1:0]           first_pixel,
  input  logic [USED_BITS-1:0]               used,
  input  logic                               buffer_full,
  output logic                               write_request,
  output logic                               write_first,
  output logic                               write_last,
  output logic [ROW_BITS-1:0]                write_data,
  output logic                               event_drop,
  output logic [SEQUENCE_BITS-1:0]           next_sequence,
  output logic [COUNTER_BITS-1:0]            rejected_events
);

  // The bands form their qualified hits at the edge ending port cycle L + 6 and the first
  // row is formatted in the cycle ending at L + 17, so the flag is taken 11 cycles late.
  localparam int ISOLATION_DELAY = 11;

  // ISOLATION FLAG
  logic [ISOLATION_DELAY-1:0] isolation_history;

  always_ff @(posedge clk) begin
    isolation_history <= {isolation_history[ISOLATION_DELAY-2:0], isolation_reject};
  end

  // EVENT DECISION
  logic head_stage;
  logic event_counted;
  logic event_written;
  logic drop_pending;

  assign head_stage = row_stage[0];
  assign event_counted = head_stage && !event_empty;
  assign event_drop = event_counted && buffer_full;
  assign write_first = event_counted && !buffer_full;
  assign write_last = row_stage[2] && event_written;
  assign write_request = write_first || (row_stage[1] && event_written) || write_last;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      next_sequence <= '0;
      event_written <= 1'b0;
      drop_pending <= 1'b0;
      rejected_events <= '0;
    end else begin
      if (event_counted) begin
        next_sequence <= next_sequence + 1'b1;
      end
      if (head_stage) begin
        event_written <= write_first;
      end
      if (event_drop) begin
        drop_pending <= 1'b1;
      end else if (write_first) begin
        drop_pending <= 1'b0;
      end
      if (head_stage && event_empty && rejected_events != '1) begin
        rejected_events <= rejected_events + 1'b1;
      end
    end
  end

  // ROWS
  logic [ROW_BITS-1:0]  header_row;
  logic [ROW_BITS-1:0]  column_row;
  logic [ROW_BITS-1:0]  time_row;
  logic [FLAG_BITS-1:0] flags;

  assign flags = {{(FLAG_BITS - 2){1'b0}}, isolation_history[ISOLATION_DELAY-1], drop_pending};

  assign header_row = {row_sums, flags, hit_count, next_sequence};
  assign column_row = ROW_BITS'({total_energy, column_sums});
  assign time_row = ROW_BITS'({used, first_pixel, event_time});

  always_comb begin
    write_data = '0;
    if (row_stage[0]) begin
      write_data = header_row;
    end
    if (row_stage[1]) begin
      write_data = column_row;
    end
    if (row_stage[2]) begin
      write_data = time_row;
    end
  end

endmodule
