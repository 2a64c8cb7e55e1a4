--- a/rtl/mvpp_tile.sv
+++ b/rtl/mvpp_tile.sv
@@ -108,6 +108,7 @@
 
   mvpp_tile_window u_window (
     .clock             (clock),
+    .reset_n           (reset_n),
     .test_enable       (west_scan_enable),
     .next_word_valid   (lane_input.word_valid),
     .next_word_row     (lane_input.word_row),
--- a/rtl/mvpp_tile_window.sv
+++ b/rtl/mvpp_tile_window.sv
@@ -7,6 +7,7 @@
   import mvpp_pkg::*;
 (
   input  logic                     clock,
+  input  logic                     reset_n,
   input  logic                     test_enable,
 
   // Word position at the lane input
@@ -59,6 +60,8 @@
   logic                     lane_window;
   logic                     lane_west;
   logic                     lane_east;
+  logic                     west_exchange_valid;
+  logic                     east_exchange_valid;
   entry_t                   west_exchange_entry;
   entry_t                   east_exchange_entry;
 
@@ -108,6 +111,10 @@
   assign lane_west   = vector_valid & (vector_target == TARGET_WEST);
   assign lane_east   = vector_valid & (vector_target == TARGET_EAST);
 
+  // A tile in reset takes no exchange vector (release 1.2, ECO 1).
+  assign west_exchange_valid = west_exchange_in.valid & reset_n;
+  assign east_exchange_valid = east_exchange_in.valid & reset_n;
+
   assign west_exchange_entry.present = 1'b1;
   assign west_exchange_entry.vector  = west_exchange_in.vector;
   assign east_exchange_entry.present = 1'b1;
@@ -152,7 +159,7 @@
     if (r == 0) begin : g_top
       assign west_exchange_write[r] = 1'b0;
     end else begin : g_row
-      assign west_exchange_write[r] = west_exchange_in.valid & (west_exchange_in.row == 2'(r - 1));
+      assign west_exchange_write[r] = west_exchange_valid & (west_exchange_in.row == 2'(r - 1));
     end
 
     mvpp_clock_gate u_gate (
@@ -194,7 +201,7 @@
       entry_t entry_q;
 
       assign east_lane_write[b][r]     = lane_east & (vector_row == 3'(r + 1));
-      assign east_exchange_write[b][r] = east_exchange_in.valid
+      assign east_exchange_write[b][r] = east_exchange_valid
                                        & (east_exchange_in.sweep_odd == 1'(b))
                                        & (east_exchange_in.row == 2'(r));
 
