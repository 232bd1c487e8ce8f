// Four-state run of evb_top: no control output may be unknown once both resets have acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam int PIXELS = 64;
  localparam int TIME_BITS = 18;
  localparam int ENERGY_BITS = 10;
  localparam int CYCLES = 2000;
  localparam int EVENT_SPACING = 40;
  localparam int RING_BITS = 659;

  // DUT
  logic                          clk = 1'b0;
  logic                          ring_clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          ring_rst_n = 1'b0;
  logic [PIXELS-1:0]             hit_valid = '0;
  logic [PIXELS*TIME_BITS-1:0]   hit_time = '0;
  logic [PIXELS*ENERGY_BITS-1:0] hit_energy = '0;
  logic                          evt_ready = 1'b1;
  logic                          ring_din = 1'b0;
  logic                          ring_shift = 1'b0;
  logic                          ring_update = 1'b0;
  logic                          ring_capture = 1'b0;
  wire  [31:0]                   evt_data;
  wire                           evt_valid;
  wire                           evt_first;
  wire                           ring_dout;
  wire  [11:0]                   scan_out;

  evb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_valid    (hit_valid),
    .hit_time     (hit_time),
    .hit_energy   (hit_energy),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_first    (evt_first),
    .evt_ready    (evt_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_din     (ring_din),
    .ring_dout    (ring_dout),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'b0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The ring clock starts 7 ns late, so that its edges never meet the core's.
  always #6.25 clk = !clk;

  initial begin
    #7;
    forever #25 ring_clk = !ring_clk;
  end

  // RESETS
  // Both resets at their minimum lengths, from an unknown start
  logic resets_done = 1'b0;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    resets_done = 1'b1;
  end

  // HITS
  // Every EVENT_SPACING cycles a few pixels of one band hit for one or two cycles,
  // with the coarse count of the cycle and a random fine count.
  int unsigned cycle = 0;
  int unsigned records = 0;
  int band;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    hit_valid <= '0;
    evt_ready <= $urandom_range(9) != 0;
    if (resets_done && cycle % EVENT_SPACING < 2) begin
      band = (cycle / EVENT_SPACING) % 4;
      for (int pixel = 16 * band; pixel < 16 * band + 16; pixel++) begin
        if ($urandom_range(3) == 0) begin
          hit_valid[pixel] <= 1'b1;
          hit_time[pixel*TIME_BITS +: TIME_BITS] <= {10'(cycle), 8'($urandom)};
          hit_energy[pixel*ENERGY_BITS +: ENERGY_BITS] <= 10'($urandom);
        end
      end
    end
  end

  // RING
  // A status capture and a full read-back, so that ring_dout moves.
  initial begin
    wait (resets_done);
    repeat (6) @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_shift = 1'b1;
    repeat (RING_BITS) begin
      ring_din = $urandom;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  end

  // CHECKS
  int unknown_valid = 0;
  int unknown_first = 0;
  int unknown_data = 0;
  int unknown_ring = 0;
  int unknown_scan = 0;
  int checked = 0;
  int words = 0;

  always @(negedge clk) begin
    if (resets_done) begin
      checked++;
      if ($isunknown(evt_valid)) unknown_valid++;
      if ($isunknown(evt_first)) unknown_first++;
      if ($isunknown(ring_dout)) unknown_ring++;
      if ($isunknown(scan_out)) unknown_scan++;
      if (evt_valid === 1'b1) begin
        words++;
        if ($isunknown(evt_data)) unknown_data++;
        if (evt_first === 1'b1 && evt_ready) records++;
      end
    end
  end

  task automatic result(input string name, input int unknown, input int total);
    $display("%s %s: unknown in %0d of %0d cycles", unknown ? "FAIL" : "PASS", name, unknown, total);
  endtask

  initial begin
    wait (resets_done);
    repeat (CYCLES) @(posedge clk);
    result("evt_valid", unknown_valid, checked);
    result("evt_first", unknown_first, checked);
    result("ring_dout", unknown_ring, checked);
    result("scan_out", unknown_scan, checked);
    result("evt_data while evt_valid", unknown_data, words);
    $display("%s records: %0d left the event port", records ? "PASS" : "FAIL", records);
    if (unknown_valid || unknown_first || unknown_ring || unknown_scan || unknown_data || !records) begin
      $display("FOUR_STATE FAIL");
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule
