// Shifts a pseudo-random pattern through every scan chain of the final netlists.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam real HALF_PERIOD = 25.0;

  // DUT
  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [31:0]         evt_data;
  wire                 evt_valid;
  wire                 evt_first;
  wire                 ring_dout;

  evb_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hit_valid    ('0),
    .hit_time     ('0),
    .hit_energy   ('0),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_first    (evt_first),
    .evt_ready    (1'b0),
    .ring_clk     (clk),
    .ring_rst_n   (1'b1),
    .ring_din     (1'b0),
    .ring_dout    (ring_dout),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  // PATTERNS
  // One 31-bit LFSR per chain with its own seed, to catch crossed chains
  bit pattern [CHAINS][PATTERN];

  logic [30:0] state;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge. A bit that enters before
  // rising edge n leaves the last flip-flop of a chain of L after rising edge n + L - 1.
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];
  logic observed;
  logic expected;
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end
    @(negedge clk);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length(chain) > 0 && cycle >= chain_length(chain) && cycle < chain_length(chain) + PATTERN) begin
          observed = scan_out[chain];
          expected = pattern[chain][cycle - chain_length(chain)] ^ INVERTED[chain];
          compared[chain]++;
          if (observed !== expected) begin
            if (errors[chain] == 0) first_error[chain] = cycle - chain_length(chain);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) == 0) begin
        $display("FAIL chain %0d: no traced length, not shifted", chain);
        failures++;
      end else if (errors[chain] != 0 || compared[chain] != PATTERN) begin
        $display("FAIL chain %0d: %0d flip-flops, %0d of %0d bits wrong, first at bit %0d", chain, chain_length(chain),
                 errors[chain], compared[chain], first_error[chain]);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d bits returned on scan_out[%0d] after exactly %0d cycles", chain, PATTERN, chain,
                 chain_length(chain));
      end
    end
    $display("SHIFT %s: %0d of %0d chains, pattern %0d bits, %0d cycles of %0.0f ns", failures ? "FAIL" : "PASS",
             CHAINS - failures, CHAINS, PATTERN, CYCLES, 2 * HALF_PERIOD);
    $finish;
  end

endmodule
