// Event buffer store of four 512 x 32 SRAMs, port 0 only, behind one set of pin registers.
module evb_sram
  import evb_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic                         read,
  input  logic [SRAM_ADDRESS_BITS-1:0] address,
  input  logic [ROW_BITS-1:0]          write_data,
  output logic [ROW_BITS-1:0]          read_data     // valid after the falling edge that follows the read
);

  localparam int WORD_BITS = 32;
  localparam int MACROS = ROW_BITS / WORD_BITS;
  localparam int MASK_BITS = WORD_BITS / 8;

  // PIN REGISTERS
  logic                         chip_select_n;
  logic                         write_enable_n;
  logic [MASK_BITS-1:0]         write_mask;
  logic [SRAM_ADDRESS_BITS-1:0] pin_address;
  logic [ROW_BITS-1:0]          pin_data;
  logic                         address_clock;
  logic                         data_clock;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      chip_select_n <= 1'b1;
      write_enable_n <= 1'b1;
      write_mask <= '0;
    end else begin
      chip_select_n <= !(write || read);
      write_enable_n <= !write;
      write_mask <= {MASK_BITS{write}};
    end
  end

  evb_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (write || read),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  evb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge address_clock) begin
    pin_address <= address;
  end

  always_ff @(posedge data_clock) begin
    pin_data <= write_data;
  end

  // MACROS
  logic [WORD_BITS-1:0] second_port_unused [0:MACROS-1];

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram0 (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (write_mask),
    .addr0  (pin_address),
    .din0   (pin_data[0*WORD_BITS +: WORD_BITS]),
    .dout0  (read_data[0*WORD_BITS +: WORD_BITS]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (second_port_unused[0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram1 (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (write_mask),
    .addr0  (pin_address),
    .din0   (pin_data[1*WORD_BITS +: WORD_BITS]),
    .dout0  (read_data[1*WORD_BITS +: WORD_BITS]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (second_port_unused[1])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram2 (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (write_mask),
    .addr0  (pin_address),
    .din0   (pin_data[2*WORD_BITS +: WORD_BITS]),
    .dout0  (read_data[2*WORD_BITS +: WORD_BITS]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (second_port_unused[2])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram3 (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (write_mask),
    .addr0  (pin_address),
    .din0   (pin_data[3*WORD_BITS +: WORD_BITS]),
    .dout0  (read_data[3*WORD_BITS +: WORD_BITS]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (second_port_unused[3])
  );

endmodule
