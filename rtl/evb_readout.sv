// Read capture, two holding rows and the event word port.
module evb_readout
  import evb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                read_issue,     // a read enters the pin registers at this edge
  input  logic [ROW_BITS-1:0] read_data,
  output logic                read_space,
  input  logic                evt_ready,
  output logic [31:0]         evt_data,
  output logic                evt_valid,
  output logic                evt_first
);

  localparam int WORD_BITS = 32;
  localparam int ROW_WORDS = ROW_BITS / WORD_BITS;
  localparam int ROW_SLOTS = 3;               // capture register and two holding rows
  localparam logic [1:0] LAST_WORD = 2'(ROW_WORDS - 1);
  localparam logic [1:0] LAST_ROW = 2'(RECORD_ROWS - 1);
  localparam logic [1:0] LAST_ROW_LAST_WORD = 2'(RECORD_WORDS - 1 - (RECORD_ROWS - 1) * ROW_WORDS);

  // READS IN FLIGHT
  logic issue_stage;                          // the pin registers hold the read
  logic macro_stage;                          // the SRAMs latched it, data after the falling edge

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      issue_stage <= 1'b0;
      macro_stage <= 1'b0;
    end else begin
      issue_stage <= read_issue;
      macro_stage <= issue_stage;
    end
  end

  // CAPTURE
  // dout0 goes straight into this register, which has half a cycle from the falling edge.
  logic [ROW_BITS-1:0] capture;
  logic                capture_full;
  logic                capture_clock;

  evb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (macro_stage),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= read_data;
  end

  // HOLDING ROWS
  // With both holding rows empty the capture register holds the oldest row and feeds the word
  // select itself. Without this, reads that wait for writes fall behind the port and a backlog
  // drains no faster than events arrive at full traffic.
  logic [1:0] hold_full;
  logic       hold_write;
  logic       hold_read;
  logic       head_in_capture;
  logic       output_free;
  logic       output_load;
  logic       row_done;
  logic       hold_done;
  logic       move;
  logic [1:0] word;
  logic [1:0] row;

  assign head_in_capture = capture_full && hold_full == '0;
  assign output_free = !evt_valid || evt_ready;
  assign output_load = output_free && (hold_full[hold_read] || head_in_capture);
  assign row_done = output_load && word == (row == LAST_ROW ? LAST_ROW_LAST_WORD : LAST_WORD);
  assign hold_done = row_done && !head_in_capture;
  // The capture may move into the row whose last word leaves at the same edge. A row that
  // ends while still in the capture register never moves.
  assign move = capture_full
             && (!hold_full[hold_write] || (hold_done && hold_write == hold_read))
             && !(head_in_capture && row_done);

  for (genvar slot = 0; slot < 2; slot++) begin : g_hold
    logic [ROW_BITS-1:0] hold_row;
    logic                hold_clock;

    evb_clock_gate u_gate (
      .clk       (clk),
      .enable    (move && hold_write == 1'(slot)),
      .scan_en   (scan_en),
      .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_row <= capture;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      capture_full <= 1'b0;
      hold_full <= '0;
      hold_write <= 1'b0;
      hold_read <= 1'b0;
      word <= '0;
      row <= '0;
    end else begin
      if (macro_stage) begin
        capture_full <= 1'b1;
      end else if (move || (head_in_capture && row_done)) begin
        capture_full <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (move && hold_write == 1'(slot)) begin
          hold_full[slot] <= 1'b1;
        end else if (hold_done && hold_read == 1'(slot)) begin
          hold_full[slot] <= 1'b0;
        end
      end
      if (move) begin
        hold_write <= !hold_write;
      end
      if (hold_done) begin
        hold_read <= !hold_read;
      end
      if (row_done) begin
        row <= (row == LAST_ROW) ? '0 : row + 1'b1;
      end
      if (output_load) begin
        word <= row_done ? '0 : word + 1'b1;
      end
    end
  end

  // A read may start while the rows it will meet on its way, plus itself, fit in the slots
  logic [2:0] rows_committed;

  assign rows_committed = 3'(issue_stage) + 3'(macro_stage) + 3'(capture_full) + 3'(hold_full[0]) + 3'(hold_full[1]);
  assign read_space = rows_committed < 3'(ROW_SLOTS);

  // WORD PORT
  logic [ROW_BITS-1:0]  head_row;
  logic [WORD_BITS-1:0] head_word;
  logic                 data_clock;

  always_comb begin
    if (head_in_capture) begin
      head_row = capture;
    end else if (hold_read) begin
      head_row = g_hold[1].hold_row;
    end else begin
      head_row = g_hold[0].hold_row;
    end
  end

  assign head_word = head_row[word*WORD_BITS +: WORD_BITS];

  evb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    evt_data <= head_word;
  end

  // The port clears at a clk edge, so that a core reset never moves it between edges
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
      evt_first <= 1'b0;
    end else if (output_load) begin
      evt_valid <= 1'b1;
      evt_first <= row == '0 && word == '0;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
      evt_first <= 1'b0;
    end
  end

endmodule
