diff -ru a/rtl/evb_record.sv b/rtl/evb_record.sv
--- a/rtl/evb_record.sv
+++ b/rtl/evb_record.sv
@@ -19,6 +19,7 @@
   input  logic [PIXEL_ID_BITS-1:0]           first_pixel,
   input  logic [USED_BITS-1:0]               used,
   input  logic                               buffer_full,
+  input  logic [EVENT_INDEX_BITS-1:0]        occupancy,       // events held, before this one
   output logic                               write_request,
   output logic                               write_first,
   output logic                               write_last,
@@ -76,13 +77,22 @@
     end
   end
 
+  // NEARLY FULL FLAG
+  // Occupancy counts an event from the edge that ends its head stage, so in that cycle it
+  // holds the events before this one. The compare stays whole over all 8 bits.
+  localparam logic [EVENT_INDEX_BITS-1:0] NEARLY_FULL_EVENTS = EVENT_INDEX_BITS'(BUFFER_EVENTS - 10);
+
+  logic nearly_full;
+
+  assign nearly_full = occupancy >= NEARLY_FULL_EVENTS;
+
   // ROWS
   logic [ROW_BITS-1:0]  header_row;
   logic [ROW_BITS-1:0]  column_row;
   logic [ROW_BITS-1:0]  time_row;
   logic [FLAG_BITS-1:0] flags;
 
-  assign flags = {{(FLAG_BITS - 2){1'b0}}, isolation_history[ISOLATION_DELAY-1], drop_pending};
+  assign flags = {{(FLAG_BITS - 3){1'b0}}, nearly_full, isolation_history[ISOLATION_DELAY-1], drop_pending};
 
   assign header_row = {row_sums, flags, hit_count, next_sequence};
   assign column_row = ROW_BITS'({total_energy, column_sums});
diff -ru a/rtl/evb_top.sv b/rtl/evb_top.sv
--- a/rtl/evb_top.sv
+++ b/rtl/evb_top.sv
@@ -349,6 +349,7 @@
     .first_pixel      (first_pixel),
     .used             (used),
     .buffer_full      (buffer_full),
+    .occupancy        (occupancy),
     .write_request    (write_request),
     .write_first      (write_first),
     .write_last       (write_last),
