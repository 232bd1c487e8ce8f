// Forced races of the asynchronous reset flags at the registers of one decision, on RTL only.
module evb_race_tb;
  import evb_pkg::*;

  // LAYOUT
  localparam int TOP_BITS = 83;
  localparam int SEGMENT_BITS = 144;
  localparam int RING_BITS = TOP_BITS + BANDS * SEGMENT_BITS;
  localparam int GLOBAL_BITS = LENGTH_BITS + TICKS_BITS + 1;
  localparam int STATUS_VALID_BIT = 16;

  // TIMING
  localparam real PERIOD = 12.5;
  localparam real RING_HALF_PERIOD = 25.0;
  localparam real RING_PHASE = 7.3;           // ring edges fall 7.3 ns after a clk edge
  localparam real RING_DRIVE = 5.0;
  localparam real RING_SAMPLE = 30.0;
  localparam real RING_RELEASE = 20.0;
  localparam real PIN_LEAD = 0.3;             // reset pin ahead of the deciding edge
  localparam real FORCE_LEAD = 0.2;
  localparam real FORCE_AFTER = 0.001;
  localparam real FORCE_HOLD = 0.5;
  localparam int RESET_EDGES = 4;
  localparam int CAPTURE_WAIT = 16;

  // PORTS
  logic clk;
  logic rst_n;
  logic [PIXELS-1:0] hit_valid;
  logic [PIXELS*TIME_BITS-1:0] hit_time;
  logic [PIXELS*ENERGY_BITS-1:0] hit_energy;
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_first;
  logic evt_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_din;
  logic ring_dout;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  int errors;
  int cycle;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    clk = 0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(PERIOD / 2 + RING_PHASE);
    forever begin
      ring_clk = 1;
      #(RING_HALF_PERIOD);
      ring_clk = 0;
      #(RING_HALF_PERIOD);
    end
  end

  always @(posedge clk) cycle++;

  // SAMPLERS OF THE DECIDING EDGE
  // Each register that takes the asynchronous flag at the deciding edge is given its own value of
  // it. The list follows the RTL, so the present release has its own list. Icarus cannot force a
  // variable that a continuous assignment drives, so a flip-flop's output is forced from just
  // after the edge to the value it would have taken, and released before the next edge. A clock
  // gate's enable port is forced across the edge instead.
  int copy_pulses;
  int snapshot_pulses;
  logic [1:0] forced;
  logic forced_acknowledge;

  always @(posedge dut.u_ring_top.copy_clock) copy_pulses++;
  always @(posedge dut.u_ring_top.snapshot_clock) snapshot_pulses++;

`ifdef EVB_RACE_PRESENT
  localparam int COPY_SAMPLERS = 2;
  localparam int STATUS_SAMPLERS = 2;

  function automatic string copy_label(int value);
    return $sformatf("config_copy D %0d, u_copy_gate enable %0d", value & 1, (value >> 1) & 1);
  endfunction

  function automatic string status_label(int value);
    return $sformatf("acknowledge enable %0d, u_snapshot_gate enable %0d", value & 1, (value >> 1) & 1);
  endfunction

  task automatic force_copy_gates();
    force dut.u_ring_top.u_copy_gate.enable = forced[1];
  endtask

  task automatic force_copy_registers();
    force dut.u_ring_top.config_copy = forced[0];
  endtask

  task automatic release_copy_samplers();
    release dut.u_ring_top.u_copy_gate.enable;
    release dut.u_ring_top.config_copy;
  endtask

  task automatic force_status_gates();
    force dut.u_ring_top.u_snapshot_gate.enable = forced[1];
  endtask

  // With the core flag alone in the race, take_snapshot is the acknowledge's whole enable
  task automatic force_status_registers(logic acknowledge_before, logic request);
    forced_acknowledge = forced[0] ? request : acknowledge_before;
    force dut.u_ring_top.acknowledge = forced_acknowledge;
  endtask

  task automatic release_status_samplers();
    release dut.u_ring_top.u_snapshot_gate.enable;
    release dut.u_ring_top.acknowledge;
  endtask

  function automatic bit copy_taken(int pulses);
    return dut.u_ring_top.config_copy === forced[0] && pulses == int'(forced[1]);
  endfunction

  function automatic bit status_taken(int pulses);
    return dut.u_ring_top.acknowledge === forced_acknowledge && pulses == int'(forced[1]);
  endfunction
`else
  localparam int COPY_SAMPLERS = 1;
  localparam int STATUS_SAMPLERS = 1;

  function automatic string copy_label(int value);
    return $sformatf("config_copy D %0d", value & 1);
  endfunction

  function automatic string status_label(int value);
    return $sformatf("band_reset_register D %0d", value & 1);
  endfunction

  task automatic force_copy_gates();
  endtask

  task automatic force_copy_registers();
    force dut.u_ring_top.config_copy = forced[0];
  endtask

  task automatic release_copy_samplers();
    release dut.u_ring_top.config_copy;
  endtask

  task automatic force_status_gates();
  endtask

  task automatic force_status_registers(logic acknowledge_before, logic request);
    force dut.u_ring_top.band_reset_register = forced[0];
  endtask

  task automatic release_status_samplers();
    release dut.u_ring_top.band_reset_register;
  endtask

  function automatic bit copy_taken(int pulses);
    return dut.u_ring_top.config_copy === forced[0];
  endfunction

  function automatic bit status_taken(int pulses);
    return dut.u_ring_top.band_reset_register === forced[0];
  endfunction
`endif

  // CONFIGURATION LAYOUT
  function automatic int segment_lsb(int band);
    return TOP_BITS + SEGMENT_BITS * (BANDS - 1 - band);
  endfunction

  function automatic int trim_lsb(int pixel);
    return segment_lsb(pixel / BAND_PIXELS) + TRIM_BITS * (pixel % BAND_PIXELS);
  endfunction

  function automatic int enable_position(int pixel);
    return segment_lsb(pixel / BAND_PIXELS) + TRIM_BITS * BAND_PIXELS + pixel % BAND_PIXELS;
  endfunction

  function automatic logic [RING_BITS-1:0] default_config();
    logic [RING_BITS-1:0] value;
    value = '0;
    value[2:0] = 3'd3;
    value[14:3] = 12'd1024;
    for (int pixel = 0; pixel < PIXELS; pixel++) value[enable_position(pixel)] = 1'b1;
    return value;
  endfunction

  // Window length code 4, a new half-width and isolation reject, and trims and enables changed in every band
  function automatic logic [RING_BITS-1:0] new_config();
    logic [RING_BITS-1:0] value;
    int pixel;
    value = default_config();
    value[2:0] = 3'd4;
    value[14:3] = 12'($urandom_range(300, 900));
    value[15] = 1'b1;
    for (int band = 0; band < BANDS; band++)
      for (int index = 0; index < 3; index++) begin
        pixel = BAND_PIXELS * band + int'($urandom_range(0, BAND_PIXELS - 1));
        value[trim_lsb(pixel) +: TRIM_BITS] = 8'($urandom_range(1, 120));
        pixel = BAND_PIXELS * band + int'($urandom_range(0, BAND_PIXELS - 1));
        value[enable_position(pixel)] = 1'b0;
      end
    return value;
  endfunction

  // CORE CONFIGURATION SEEN IN THE DESIGN
  function automatic logic [SEGMENT_BITS-1:0] band_copy(int band);
    case (band)
      0: return {dut.u_band0.pixel_enable, dut.u_band0.pixel_trim};
      1: return {dut.u_band1.pixel_enable, dut.u_band1.pixel_trim};
      2: return {dut.u_band2.pixel_enable, dut.u_band2.pixel_trim};
      default: return {dut.u_band3.pixel_enable, dut.u_band3.pixel_trim};
    endcase
  endfunction

  function automatic logic [GLOBAL_BITS-1:0] band_globals(int band);
    case (band)
      0: return {dut.u_band0.isolation_reject, dut.u_band0.window_ticks, dut.u_band0.window_length};
      1: return {dut.u_band1.isolation_reject, dut.u_band1.window_ticks, dut.u_band1.window_length};
      2: return {dut.u_band2.isolation_reject, dut.u_band2.window_ticks, dut.u_band2.window_length};
      default: return {dut.u_band3.isolation_reject, dut.u_band3.window_ticks, dut.u_band3.window_length};
    endcase
  endfunction

  function automatic logic [GLOBAL_BITS-1:0] top_globals();
    return {dut.u_ring_top.config_isolation_reject, dut.u_ring_top.config_window_ticks, dut.u_ring_top.config_window_length};
  endfunction

  // STATUS SEEN IN THE DESIGN
  function automatic logic [TOP_BITS-1:STATUS_VALID_BIT+1] status_inputs();
    return {dut.u_ring_top.discarded_hits, dut.u_ring_top.rejected_events, dut.u_ring_top.dropped_events,
            dut.u_ring_top.occupancy, dut.u_ring_top.next_sequence};
  endfunction

  // RING
  task automatic ring_align();
    @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  // One ring cycle from just after an edge. The controls act at the next edge.
  task automatic ring_step(bit shift, bit update, bit capture, bit data, output bit seen);
    ring_shift = shift;
    ring_update = update;
    ring_capture = capture;
    ring_din = data;
    #(RING_SAMPLE - RING_DRIVE);
    seen = ring_dout;
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_shift = 0;
    ring_update = 0;
    ring_capture = 0;
    ring_din = 0;
  endtask

  task automatic ring_idle(int count);
    bit seen;
    repeat (count) ring_step(0, 0, 0, 0, seen);
  endtask

  task automatic ring_shift_bits(logic [RING_BITS-1:0] data_in, int count, output logic [RING_BITS-1:0] data_out);
    bit seen;
    data_out = '0;
    for (int index = 0; index < count; index++) begin
      ring_step(1, 0, 0, data_in[index], seen);
      data_out[index] = seen;
    end
  endtask

  // Both resets from a clean start, then the ring works from the fifth ring edge after its release
  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        #(2.0);
        rst_n = 1;
      end
      begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        #(RING_RELEASE);
        ring_rst_n = 1;
      end
    join
    repeat (6) @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  // Returns at the time of the first clk edge where the flag crossing decides
  task automatic wait_deciding_edge(bit status, output real edge_time);
    int limit;
    limit = cycle + 40;
    forever begin
      @(posedge clk);
      #(0.1);
      if (status ? dut.u_ring_top.request_synchronized !== dut.u_ring_top.acknowledge
                 : dut.u_ring_top.update_synchronized !== dut.u_ring_top.update_seen) break;
      if (cycle > limit) begin
        fail("bench: the crossing never opened");
        break;
      end
    end
    edge_time = $realtime - 0.1 + PERIOD;
  endtask

  task automatic wait_until(real at_time);
    if (at_time > $realtime) #(at_time - $realtime);
  endtask

  // HITS
  task automatic send_event(int pixel);
    @(posedge clk);
    #(1.0);
    hit_valid[pixel] = 1'b1;
    hit_time[TIME_BITS * pixel +: TIME_BITS] = TIME_BITS'((cycle % 1024) * 256 + 5);
    hit_energy[ENERGY_BITS * pixel +: ENERGY_BITS] = ENERGY_BITS'(100 + pixel);
    @(posedge clk);
    #(1.0);
    hit_valid = '0;
    repeat (40) @(posedge clk);
  endtask

  // CONFIGURATION COPY AGAINST A RING RESET
  task automatic copy_race(int choice);
    logic [RING_BITS-1:0] old_value;
    logic [RING_BITS-1:0] new_value;
    logic [RING_BITS-1:0] seen;
    logic [GLOBAL_BITS-1:0] top_value;
    bit seen_bit;
    real edge_time;
    int pulses;
    int new_count;
    int old_count;
    string outcome;
    string label;

    power_up();
    old_value = default_config();
    new_value = new_config();
    ring_shift_bits(new_value, RING_BITS, seen);
    ring_step(0, 1, 0, 0, seen_bit);
    label = "no force";
    if (choice >= 0) label = copy_label(choice);
    forced = 2'(choice);

    // DECIDING EDGE
    wait_deciding_edge(0, edge_time);
    wait_until(edge_time - PIN_LEAD);
    ring_rst_n = 0;
    pulses = copy_pulses;
    if (choice >= 0) begin
      wait_until(edge_time - FORCE_LEAD);
      force_copy_gates();
      wait_until(edge_time + FORCE_AFTER);
      force_copy_registers();
    end
    wait_until(edge_time + FORCE_HOLD);
    if (choice >= 0) begin
      if (!copy_taken(copy_pulses - pulses)) fail($sformatf("bench: the forced values (%s) did not reach the samplers", label));
      release_copy_samplers();
    end

    // RING RESET AND SETTLING
    repeat (RESET_EDGES + 1) @(posedge ring_clk);
    #(RING_RELEASE);
    ring_rst_n = 1;
    repeat (20) @(posedge clk);

    // OUTCOME
    new_count = 0;
    old_count = 0;
    outcome = "";
    for (int band = 0; band < BANDS; band++) begin
      if (band_copy(band) === new_value[segment_lsb(band) +: SEGMENT_BITS]) begin
        new_count++;
        outcome = {outcome, $sformatf("band %0d new, ", band)};
      end else if (band_copy(band) === old_value[segment_lsb(band) +: SEGMENT_BITS]) begin
        old_count++;
        outcome = {outcome, $sformatf("band %0d old, ", band)};
      end else outcome = {outcome, $sformatf("band %0d unwritten %h, ", band, band_copy(band))};
      if (band_globals(band) === new_value[GLOBAL_BITS-1:0]) new_count++;
      else if (band_globals(band) === old_value[GLOBAL_BITS-1:0]) old_count++;
      else outcome = {outcome, $sformatf("band %0d globals unwritten %h, ", band, band_globals(band))};
    end
    if (top_globals() === new_value[GLOBAL_BITS-1:0]) begin
      new_count++;
      outcome = {outcome, "top globals new"};
    end else if (top_globals() === old_value[GLOBAL_BITS-1:0]) begin
      old_count++;
      outcome = {outcome, "top globals old"};
    end else outcome = {outcome, $sformatf("top globals unwritten %h", top_globals())};
    top_value = top_globals();
    if (dut.isolation_reject !== top_value[GLOBAL_BITS-1]) outcome = {outcome, ", top isolation copy differs"};

    if (new_count == 2 * BANDS + 1 || old_count == 2 * BANDS + 1)
      $display("copy race, %s: %s: whole", label, outcome);
    else begin
      $display("copy race, %s: %s: SPLIT", label, outcome);
      fail($sformatf("copy race, %s: the configuration was copied in part", label));
    end
  endtask

  // STATUS ANSWER AGAINST A CORE RESET
  task automatic status_race(int choice);
    logic [RING_BITS-1:0] seen;
    logic [TOP_BITS-1:STATUS_VALID_BIT+1] earlier_answer;
    logic [TOP_BITS-1:STATUS_VALID_BIT+1] before_reset;
    logic [TOP_BITS-1:STATUS_VALID_BIT+1] after_reset;
    logic [TOP_BITS-1:STATUS_VALID_BIT+1] answer;
    bit seen_bit;
    logic acknowledge_before;
    logic request;
    real edge_time;
    int pulses;
    string label;

    power_up();
    evt_ready = 0;
    label = "no force";
    if (choice >= 0) label = status_label(choice);
    forced = 2'(choice);

    // FIRST ANSWER, THEN MORE EVENTS
    send_event(6);
    send_event(27);
    repeat (60) @(posedge clk);
    ring_align();
    ring_step(0, 0, 1, 0, seen_bit);
    ring_idle(CAPTURE_WAIT);
    ring_shift_bits('0, TOP_BITS, seen);
    earlier_answer = seen[TOP_BITS-1:STATUS_VALID_BIT+1];
    send_event(40);
    send_event(61);
    repeat (60) @(posedge clk);
    before_reset = status_inputs();
    if (!seen[STATUS_VALID_BIT] || earlier_answer === before_reset || earlier_answer === '0)
      fail($sformatf("bench: the first answer %h cannot be told apart", earlier_answer));

    // DECIDING EDGE
    ring_align();
    ring_step(0, 0, 1, 0, seen_bit);
    fork
      begin
        wait_deciding_edge(1, edge_time);
        wait_until(edge_time - PIN_LEAD);
        acknowledge_before = dut.u_ring_top.acknowledge;
        request = dut.u_ring_top.request_synchronized;
        rst_n = 0;
        pulses = snapshot_pulses;
        if (choice >= 0) begin
          wait_until(edge_time - FORCE_LEAD);
          force_status_gates();
          wait_until(edge_time + FORCE_AFTER);
          force_status_registers(acknowledge_before, request);
        end
        wait_until(edge_time + FORCE_HOLD);
        if (choice >= 0) begin
          if (!status_taken(snapshot_pulses - pulses))
            fail($sformatf("bench: the forced values (%s) did not reach the samplers", label));
          release_status_samplers();
        end
        repeat (RESET_EDGES) @(posedge clk);
        #(2.0);
        rst_n = 1;
        repeat (12) @(posedge clk);
        after_reset = status_inputs();
      end
      ring_idle(CAPTURE_WAIT);
    join

    // OUTCOME
    ring_shift_bits('0, TOP_BITS, seen);
    answer = seen[TOP_BITS-1:STATUS_VALID_BIT+1];
    if (!seen[STATUS_VALID_BIT]) begin
      $display("status race, %s: no answer: SPLIT", label);
      fail($sformatf("status race, %s: the capture did not complete", label));
    end else if (answer === before_reset)
      $display("status race, %s: answer from before the reset: whole", label);
    else if (answer === after_reset)
      $display("status race, %s: snapshot after the reset: whole", label);
    else begin
      $display("status race, %s: %h, before the reset %h, after it %h, earlier answer %h: SPLIT", label, answer, before_reset,
               after_reset, earlier_answer);
      fail($sformatf("status race, %s: the acknowledge came without its snapshot", label));
    end
  endtask

  // MAIN
  initial begin : main
    int choices;
    int only;
    int first;
    int last;
    choices = 0;
    cycle = 0;
    errors = 0;
    copy_pulses = 0;
    snapshot_pulses = 0;
    rst_n = 0;
    ring_rst_n = 0;
    ring_din = 0;
    ring_shift = 0;
    ring_update = 0;
    ring_capture = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    hit_valid = '0;
    hit_time = '0;
    hit_energy = '0;
    evt_ready = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "copy";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // A run takes one combination of forced values (-1 for none), or all of them in turn
    if (test_name == "copy") choices = 1 << COPY_SAMPLERS;
    else if (test_name == "status") choices = 1 << STATUS_SAMPLERS;
    else fail($sformatf("unknown test %s", test_name));
    if ($test$plusargs("choices")) begin
      $display("choices %0d", choices);
      $finish;
    end
    if ($value$plusargs("choice=%d", only)) begin
      first = only;
      last = only;
    end else begin
      first = -1;
      last = choices - 1;
    end
    for (int choice = first; choice <= last; choice++)
      if (test_name == "copy") copy_race(choice);
      else if (test_name == "status") status_race(choice);
    if (errors == 0) $display("RACE PASS %s", test_name);
    else $display("RACE FAIL %s, %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("RACE FAIL watchdog");
    $finish;
  end

endmodule
