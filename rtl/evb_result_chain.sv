// Chain station: loads the band result with start set, then passes the west neighbour's on.
module evb_result_chain
  import evb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 load,
  input  logic [DISCARD_BITS-1:0]              discards,
  input  logic [BAND_COUNT_BITS-1:0]           hit_count,
  input  logic [2*ROW_SUM_BITS-1:0]            row_sums,
  input  logic [COLUMNS*PARTIAL_SUM_BITS-1:0]  column_sums,
  input  logic [CANDIDATES*CANDIDATE_BITS-1:0] candidates,
  input  logic [RESULT_BITS-1:0]               result_in,
  output logic [RESULT_BITS-1:0]               result_out
);

  localparam int SHIFTS = BANDS;                       // passes after a load, the last one leaves zeros
  localparam int SHIFT_BITS = $clog2(SHIFTS + 1);

  // BAND RESULT
  logic [RESULT_BITS-1:1] band_result;

  assign band_result[RESULT_COUNT_LSB-1:RESULT_DISCARD_LSB] = discards;
  assign band_result[RESULT_ROW_LSB-1:RESULT_COUNT_LSB] = hit_count;
  assign band_result[RESULT_COLUMN_LSB-1:RESULT_ROW_LSB] = row_sums;
  assign band_result[RESULT_CANDIDATE_LSB-1:RESULT_COLUMN_LSB] = column_sums;
  assign band_result[RESULT_BITS-1:RESULT_CANDIDATE_LSB] = candidates;

  // SHIFT COUNT
  // All stations are gated alike, so each one moves exactly when its west neighbour does.
  logic [SHIFT_BITS-1:0] shifts_left;
  logic                  station_enable;

  assign station_enable = load | (shifts_left != '0);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      shifts_left <= '0;
    end else if (load) begin
      shifts_left <= SHIFT_BITS'(SHIFTS);
    end else if (shifts_left != '0) begin
      shifts_left <= shifts_left - 1'b1;
    end
  end

  // STATION
  logic                   station_clock;
  logic                   station_start;
  logic [RESULT_BITS-1:1] station_data;

  // Reset opens the gate too, so that the registers behind it clear even where the reset is
  // already high at power-up and never rises.
  evb_clock_gate u_gate (
    .clk       (clk),
    .enable    (station_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (station_clock)
  );

  always_ff @(posedge station_clock or posedge reset) begin
    if (reset) begin
      station_start <= 1'b0;
    end else begin
      station_start <= load | result_in[0];
    end
  end

  always_ff @(posedge station_clock) begin
    station_data <= load ? band_result : result_in[RESULT_BITS-1:1];
  end

  assign result_out = {station_data, station_start};

endmodule
