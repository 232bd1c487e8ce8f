--- a/tb/evb_tb.sv
+++ b/tb/evb_tb.sv
@@ -16,6 +16,10 @@
   // TIMING
   localparam int FIRST_ROW_DELAY = 18;
   localparam int WRITE_TO_PORT = 11;
+  localparam int SECOND_ROW_DELAY = 1;
+  localparam int LAST_ROW_DELAY = 8;
+  localparam int READOUT_ROWS = 3;            // capture register and two holding rows
+  localparam int NEARLY_FULL_EVENTS = 160;
   localparam int LATENCY_CYCLES = 18;
   localparam int LATENCY_LIMIT = 20;
   localparam int RESET_EDGES = 4;
@@ -283,9 +287,19 @@
   bit event_has_alternative [EVENT_SLOTS];
   int event_last_cycle [EVENT_SLOTS];
   int event_write_cycle [EVENT_SLOTS];
+  int event_occupancy [EVENT_SLOTS];         // events held in its head stage
   int event_head;
   int event_tail;
 
+  // EVENT BUFFER SEEN FROM THE PORTS
+  int buffer_occupancy;
+  int buffer_complete;                       // last row written, last row not yet read
+  int buffer_next;                           // next event to reach its head stage
+  int rows_read;
+  int rows_finished;                         // last word loaded into the output register
+  bit row_write_due [PLAN_SLOTS];
+  bit last_row_due [PLAN_SLOTS];
+
   // RECORDS SEEN SINCE THE CORE RESET
   int kept;
   int drops_since_record;
@@ -299,6 +313,12 @@
   bit early_seen;
   int records_total;
 
+  // NEARLY FULL FLAG ACROSS ITS LIMIT
+  bit flag_watch;
+  int flag_previous;                         // occupancy of the previous record's event
+  bit flag_checked [3];                      // fill at 159, fill at 160, drain below 160
+  int flag_records;
+
   function automatic void model_clear();
     window_open = 0;
     have_previous = 0;
@@ -314,6 +334,7 @@
     event_head = event_tail;
     kept = 0;
     drops_since_record = 0;
+    buffer_clear();
   endfunction
 
   function automatic logic [RECORD_BITS-1:0] evaluate_window(bit alternative, output int count);
@@ -518,6 +539,7 @@
   // STATUS MODEL
   typedef struct packed {
     logic [SEQUENCE_BITS-1:0] sequence_number;
+    logic [EVENT_INDEX_BITS-1:0] occupancy;
     logic [15:0] dropped;
     logic [15:0] rejected;
     logic [15:0] discard_low;
@@ -534,6 +556,7 @@
     for (int after = 1; after < 32; after++) low -= discards_after_close[after];
     for (int after = 12; after < 32; after++) high -= discards_after_close[after];
     status.sequence_number = SEQUENCE_BITS'(next_sequence);
+    status.occupancy = EVENT_INDEX_BITS'(buffer_occupancy);
     status.dropped = 16'(saturate(dropped_count));
     status.rejected = 16'(saturate(rejected_count));
     status.discard_low = 16'(saturate(low));
@@ -548,7 +571,7 @@
   endfunction
 
   function automatic bit status_is(logic [TOP_BITS-1:0] top, status_t status);
-    return top[26:17] == status.sequence_number && top[34:27] == 8'd0 && top[50:35] == status.dropped
+    return top[26:17] == status.sequence_number && top[34:27] == status.occupancy && top[50:35] == status.dropped
         && top[66:51] == status.rejected && top[82:67] >= status.discard_low && top[82:67] <= status.discard_high;
   endfunction
 
@@ -558,8 +581,8 @@
   endfunction
 
   function automatic string status_wanted(status_t status);
-    return $sformatf("sequence %0d occupancy 0 dropped %0d rejected %0d discarded %0d to %0d", status.sequence_number,
-                     status.dropped, status.rejected, status.discard_low, status.discard_high);
+    return $sformatf("sequence %0d occupancy %0d dropped %0d rejected %0d discarded %0d to %0d", status.sequence_number,
+                     status.occupancy, status.dropped, status.rejected, status.discard_low, status.discard_high);
   endfunction
 
   // RECORD CHECK
@@ -586,6 +609,8 @@
                      event_record[slot][9:0], event_last_cycle[slot], occupancy_high));
     if (event_write_cycle[slot] > no_drop_after)
       fail($sformatf("event %0d of the window ending in cycle %0d dropped after the backlog had room", event_record[slot][9:0], event_last_cycle[slot]));
+    if (event_occupancy[slot] != BUFFER_EVENTS)
+      fail($sformatf("event %0d dropped with %0d events held", event_record[slot][9:0], event_occupancy[slot]));
     dropped_count++;
     drops_since_record++;
   endfunction
@@ -597,6 +622,8 @@
     occupancy_low = kept - (out > kept ? kept : out);
     if (occupancy_low >= BUFFER_EVENTS)
       fail($sformatf("event %0d was written although at least %0d events were buffered", event_record[slot][9:0], occupancy_low));
+    if (event_occupancy[slot] >= BUFFER_EVENTS)
+      fail($sformatf("event %0d was written with %0d events held", event_record[slot][9:0], event_occupancy[slot]));
   endfunction
 
   function automatic void check_record(logic [RECORD_BITS-1:0] seen, int first_cycle, int last_word_cycle);
@@ -630,12 +657,14 @@
 
     expected = event_record[slot];
     expected[17] = drops_since_record > 0;
+    expected[19] = event_occupancy[slot] >= NEARLY_FULL_EVENTS;
     matched = seen == expected;
     if (event_has_alternative[slot]) begin
       probe_outcome = matched ? 1 : 0;
       if (!matched) begin
         expected = event_alternative[slot];
         expected[17] = drops_since_record > 0;
+        expected[19] = event_occupancy[slot] >= NEARLY_FULL_EVENTS;
         matched = seen == expected;
         if (matched) probe_outcome = 2;
       end
@@ -648,6 +677,7 @@
         if (seen[32 * word +: 32] != expected[32 * word +: 32])
           $display("  word %0d expected %08x seen %08x", word, expected[32 * word +: 32], seen[32 * word +: 32]);
     end
+    if (flag_watch) watch_flag(seen, event_occupancy[slot]);
 
     // LATENCY
     latency = first_cycle - event_last_cycle[slot] - (WRITE_TO_PORT + 2);
@@ -727,6 +757,79 @@
     previous_data = evt_data;
     previous_ready = evt_ready;
     previous_judged = judged;
+
+    // A row leaves the readout once its last word is in the output register.
+    rows_finished = RECORD_ROWS * kept + rows_loaded(in_record ? word_index + int'(evt_valid && !evt_ready) : 0);
+  endfunction
+
+  function automatic int rows_loaded(int words);
+    return int'(words >= 4) + int'(words >= 8) + int'(words >= RECORD_WORDS);
+  endfunction
+
+  // EVENT BUFFER
+  // Port 0 and the readout are followed cycle by cycle, so that the occupancy is known exactly in every head stage.
+  function automatic void buffer_clear();
+    buffer_occupancy = 0;
+    buffer_complete = 0;
+    buffer_next = event_tail;
+    rows_read = 0;
+    rows_finished = 0;
+    for (int slot = 0; slot < PLAN_SLOTS; slot++) begin
+      row_write_due[slot] = 0;
+      last_row_due[slot] = 0;
+    end
+  endfunction
+
+  function automatic void buffer_cycle();
+    int slot;
+    int now;
+    bit write_now;
+    now = cycle % PLAN_SLOTS;
+
+    // HEAD STAGE
+    slot = buffer_next % EVENT_SLOTS;
+    if (buffer_next != event_tail && event_write_cycle[slot] == cycle + 1) begin
+      event_occupancy[slot] = buffer_occupancy;
+      if (buffer_occupancy < BUFFER_EVENTS) begin
+        row_write_due[now] = 1;
+        row_write_due[(cycle + SECOND_ROW_DELAY) % PLAN_SLOTS] = 1;
+        row_write_due[(cycle + LAST_ROW_DELAY) % PLAN_SLOTS] = 1;
+        last_row_due[(cycle + LAST_ROW_DELAY) % PLAN_SLOTS] = 1;
+        buffer_occupancy++;
+      end
+      buffer_next++;
+    end
+
+    // PORT 0
+    write_now = row_write_due[now];
+    row_write_due[now] = 0;
+    if (!write_now && buffer_complete > 0 && rows_read - rows_finished < READOUT_ROWS) begin
+      rows_read++;
+      if (rows_read % RECORD_ROWS == 0) begin
+        buffer_occupancy--;
+        buffer_complete--;
+      end
+    end
+    if (last_row_due[now]) buffer_complete++;
+    last_row_due[now] = 0;
+  endfunction
+
+  // The first crossings of the limit each way are checked by name, besides the record compare.
+  function automatic void watch_flag(logic [RECORD_BITS-1:0] seen, int occupancy);
+    int check;
+    string where;
+    check = -1;
+    if (occupancy > flag_previous && occupancy == NEARLY_FULL_EVENTS - 1) check = 0;
+    if (occupancy > flag_previous && occupancy == NEARLY_FULL_EVENTS) check = 1;
+    if (occupancy < NEARLY_FULL_EVENTS && flag_previous >= NEARLY_FULL_EVENTS) check = 2;
+    flag_previous = occupancy;
+    if (seen[19]) flag_records++;
+    if (check < 0 || flag_checked[check]) return;
+    flag_checked[check] = 1;
+    where = check == 2 ? "on the drain" : "on the fill";
+    if (seen[19] !== (occupancy >= NEARLY_FULL_EVENTS))
+      fail($sformatf("nearly full flag %0d on event %0d with %0d events held %s", seen[19], seen[9:0], occupancy, where));
+    else $display("nearly full flag %0d on event %0d with %0d events held %s", seen[19], seen[9:0], occupancy, where);
   endfunction
 
   // STIMULUS
@@ -971,6 +1074,7 @@
       drive_cycle();
       #(period_ns / 2 - CORE_DRIVE);
       monitor_cycle();
+      buffer_cycle();
     end
   endtask
 
@@ -1642,6 +1746,15 @@
   endtask
 
   // BACK-PRESSURE, FULL BUFFER AND DRAIN
+  // The hits stop once the events in flight bring the buffer to the given count, which the status must then show.
+  task automatic fill_to(int events);
+    while (buffer_occupancy + event_tail - buffer_next < events) next_cycle();
+    stop_traffic_at_close();
+    read_status($sformatf("with %0d events held", events));
+    $display("status read with %0d events held", buffer_occupancy);
+    traffic = TRAFFIC_FULL;
+  endtask
+
   task automatic run_backpressure();
     int resume;
     int start_record;
@@ -1664,12 +1777,15 @@
 
     // LONG PAUSE UNDER FULL TRAFFIC
     // Right after the pause the buffer drains one event in 90 cycles, so events may still meet a full buffer for a while.
+    // The fill stops once at 159 events held, and the drain takes the buffer back below 160.
     spread = 400;
     ready_mode = READY_HIGH;
     traffic = TRAFFIC_FULL;
     wait_cycles(200);
     ready_mode = READY_LOW;
-    wait_cycles(2100);
+    flag_watch = 1;
+    fill_to(NEARLY_FULL_EVENTS - 1);
+    wait_cycles(500);
     ready_mode = READY_HIGH;
     resume = cycle;
     no_drop_after = resume + 400;
@@ -1682,6 +1798,9 @@
     stop_traffic_at_close();
     drain();
     if (dropped_count == 0) fail("the long pause dropped nothing");
+    flag_watch = 0;
+    $display("nearly full flag on %0d records, %0d events dropped with %0d held", flag_records, dropped_count, BUFFER_EVENTS);
+    if (!flag_checked[0] || !flag_checked[1] || !flag_checked[2]) fail("the long pause did not take the buffer across 160 events both ways");
     read_status("after the drain");
     no_drop_after = NEVER;
 
@@ -1970,6 +2089,10 @@
       latency_count[band] = 0;
     end
     records_total = 0;
+    flag_watch = 0;
+    flag_previous = 0;
+    flag_records = 0;
+    foreach (flag_checked[check]) flag_checked[check] = 0;
     vector_seen_count = 0;
     previous_valid = 0;
     previous_first = 0;
