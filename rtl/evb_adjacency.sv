// Qualified hits: passed the check and, with isolation reject, have a neighbour that passed.
module evb_adjacency
  import evb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   check_event,
  input  logic [BAND_PIXELS-1:0] check_flags,
  input  logic [COLUMNS-1:0]     adjacent_west_in,
  input  logic [COLUMNS-1:0]     adjacent_east_in,
  input  logic                   isolation_reject,
  output logic                   qualified_event,
  output logic [BAND_PIXELS-1:0] qualified
);

  localparam int GRID_ROWS = 4;                       // west band's row 1, local rows 0 and 1, east band's row 0

  // NEIGHBOUR GRID
  // Every grid row has an empty column on each side, so that bits c to c + 2 of a row
  // are tile columns c - 1 to c + 1.
  logic [COLUMNS+1:0] grid [GRID_ROWS];

  assign grid[0] = {1'b0, adjacent_west_in, 1'b0};
  assign grid[1] = {1'b0, check_flags[0 +: COLUMNS], 1'b0};
  assign grid[2] = {1'b0, check_flags[COLUMNS +: COLUMNS], 1'b0};
  assign grid[3] = {1'b0, adjacent_east_in, 1'b0};

  logic [BAND_PIXELS-1:0] accepted;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic neighbour;

      assign neighbour = |grid[row][column +: 3]
                       | |(grid[row+1][column +: 3] & 3'b101)
                       | |grid[row+2][column +: 3];
      assign accepted[COLUMNS*row+column] = check_flags[COLUMNS*row+column] & (neighbour | ~isolation_reject);
    end
  end

  // QUALIFIED HITS
  logic qualified_clock;

  evb_clock_gate u_gate (
    .clk       (clk),
    .enable    (check_event),
    .scan_en   (scan_en),
    .gated_clk (qualified_clock)
  );

  always_ff @(posedge qualified_clock) begin
    qualified <= accepted;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      qualified_event <= 1'b0;
    end else begin
      qualified_event <= check_event;
    end
  end

endmodule
