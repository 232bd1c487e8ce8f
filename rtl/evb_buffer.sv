// Event buffer pointers, occupancy, drops and the port 0 arbitration.
module evb_buffer
  import evb_pkg::*;
#(
  localparam int COUNTER_BITS = 16
)
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         write_request,
  input  logic                         write_first,
  input  logic                         write_last,
  input  logic                         event_drop,
  input  logic                         read_space,
  output logic                         buffer_full,
  output logic                         read_issue,
  output logic [SRAM_ADDRESS_BITS-1:0] address,
  output logic [EVENT_INDEX_BITS-1:0]  occupancy,
  output logic [COUNTER_BITS-1:0]      dropped_events
);

  localparam logic [SRAM_ADDRESS_BITS-1:0] LAST_ADDRESS = SRAM_ADDRESS_BITS'(BUFFER_EVENTS * RECORD_ROWS - 1);
  localparam logic [1:0] LAST_ROW = 2'(RECORD_ROWS - 1);

  logic [SRAM_ADDRESS_BITS-1:0] write_address;
  logic [SRAM_ADDRESS_BITS-1:0] read_address;
  logic [1:0]                   read_row;
  logic [EVENT_INDEX_BITS-1:0]  complete_events;     // last row written, last row not yet read
  logic                         read_last;

  // PORT 0
  // Writes win the port. A read waits for a cycle without a write.
  assign read_issue = !write_request && complete_events != '0 && read_space;
  assign read_last = read_issue && read_row == LAST_ROW;
  assign address = write_request ? write_address : read_address;
  assign buffer_full = occupancy == EVENT_INDEX_BITS'(BUFFER_EVENTS);

  // POINTERS AND COUNTS
  // Rows of one event are consecutive, so both pointers step by one row and wrap after row 509.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      read_row <= '0;
      occupancy <= '0;
      complete_events <= '0;
    end else begin
      if (write_request) begin
        write_address <= (write_address == LAST_ADDRESS) ? '0 : write_address + 1'b1;
      end
      if (read_issue) begin
        read_address <= (read_address == LAST_ADDRESS) ? '0 : read_address + 1'b1;
        read_row <= (read_row == LAST_ROW) ? '0 : read_row + 1'b1;
      end
      occupancy <= occupancy + EVENT_INDEX_BITS'(write_first) - EVENT_INDEX_BITS'(read_last);
      complete_events <= complete_events + EVENT_INDEX_BITS'(write_last) - EVENT_INDEX_BITS'(read_last);
    end
  end

  // DROPS
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      dropped_events <= '0;
    end else if (event_drop && dropped_events != '1) begin
      dropped_events <= dropped_events + 1'b1;
    end
  end

endmodule
