diff --git a/rtl/link/link_deskew.sv b/rtl/link/link_deskew.sv
index 75785d6..d93938d 100644
--- a/rtl/link/link_deskew.sv
+++ b/rtl/link/link_deskew.sv
@@ -75,12 +75,6 @@ module link_deskew
   // first word of the same burst comes within the skew window, 112 cycles,
   // and the next alignment sequence's marker 233 cycles or more after it
   localparam int HOLD_CYCLES = 124;
-  // Spread of the two lanes' first-word credits about the skew of the last
-  // alignment on first words: the skew moves by a word or two with the
-  // crossings, while a burst and the gap and sync pattern after it take at
-  // least 11 words, 21 cycles
-  localparam int SKEW_SPREAD = 8;
-  localparam logic signed [9:0] SPREAD_LIMIT = 10'(SKEW_SPREAD);
   // The lane's valid flag is always set, so the deskew buffers keep the
   // first-word mark in its bit
   localparam int FLAG_FIRST  = FLAG_VALID;
@@ -159,12 +153,7 @@ module link_deskew
   logic [1:0]             quiet;
   logic [1:0]             aged;
   logic                   aged_any;
-  logic [7:0]             first_age    [2];
   logic [1:0]             first_latest;
-  logic [1:0]             first_passed;
-  logic                   skew_known;
-  logic                   skew_lane;
-  logic [6:0]             skew_cycles;
 
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
 
@@ -263,24 +252,13 @@ module link_deskew
       end
     end
 
-    // Place of the latest first word, and the cycles since its credit,
-    // which stop at 255
+    // Place of the latest first word
     always_ff @(posedge clk) begin
       if (credit_first) begin
         first_place <= credit_place;
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (!rst_n || !up_q[lane]) begin
-        first_age[lane] <= '1;
-      end else if (credit_first) begin
-        first_age[lane] <= '0;
-      end else if (first_age[lane] != '1) begin
-        first_age[lane] <= first_age[lane] + 1'b1;
-      end
-    end
-
     // Marks of popped words on their way, oldest in bit 0
     assign flight_slot = in_flight[lane] - 3'(in_valid[lane] && in_flight[lane] != '0);
 
@@ -355,15 +333,17 @@ module link_deskew
     assign first[lane]     = read_valid[lane] & read_word[lane][FLAG_FIRST];
     assign marker[lane]    = read_valid[lane] & fresh[lane] & read_word[lane][FLAG_MARKER] &
                              (!behind[lane] | (read_word[lane][FLAG_FIRST] &
-                              ((first_seen & first_latest[lane]) |
-                               (!hold_over & !(first_passed[lane] & !first_latest[lane])))));
+                              ((first_seen & first_latest[lane]) | !hold_over)));
 
     // Words after a loss of lock belong to the ended burst up to the first
     // word credited after it, and their markers are read past. A first word
-    // held from before the loss does not count. A lane that locks again
-    // with no gap in its words, after a cut of a few words, marks no first
-    // word, so then the mark is dropped RELOCK_WAIT cycles after its lock
-    // returns, when a first word would have been credited.
+    // held from before the loss does not count, and pairs with the other
+    // lane's first word within the hold time. The read-past ends when the
+    // read passes the first word credited since the lock returned, by
+    // reading it or by a discard that moves the read beyond it. A lane that
+    // locks again with no gap in its words, after a cut of a few words,
+    // marks no first word, so then the mark is dropped RELOCK_WAIT cycles
+    // after its lock returns, when a first word would have been credited.
 
     always_ff @(posedge clk) begin
       if (!lane_rx_lock[lane]) begin
@@ -382,35 +362,23 @@ module link_deskew
     assign first_latest[lane] = read_ptr[lane] == first_place;
     assign first_new          = first[lane] && first_seen && first_latest[lane];
 
-    // A first word held from before a loss of lock, with a newer first word
-    // behind it, belongs to a burst that the other lane missed when the
-    // other lane's first word came as far after the newer one as the other
-    // lane's first word came after this lane's at the last alignment on
-    // first words. The other lane's first word then pairs with the newer
-    // one, and the held one is read past.
-    logic signed [9:0] credit_gap;
-    logic signed [9:0] skew_gap;
-    logic signed [9:0] gap_error;
-    logic              newer_pairs;
-
-    assign credit_gap  = 10'(first_age[lane]) - 10'(first_age[1 - lane]);
-    assign skew_gap    = (skew_lane == 1'(lane)) ? 10'(skew_cycles) : -10'(skew_cycles);
-    assign gap_error   = credit_gap - skew_gap;
-    assign newer_pairs = skew_known && first_seen && !first_age[1 - lane][7] &&
-                         gap_error <= SPREAD_LIMIT && gap_error >= -SPREAD_LIMIT;
+    // A discard moves the read to the write side: it passes the first word
+    // credited since the lock returned where that word has been written or
+    // is written on this edge, and not where it is still in flight or
+    // waiting for its pop. Distances are taken from the read in the pointer
+    // width, in which every held, flying or credited word lies ahead.
+    logic [PTR_W-1:0] first_ahead;
+    logic [PTR_W-1:0] discard_ahead;
+    logic             first_dropped;
 
-    always_ff @(posedge clk) begin
-      if (!rst_n) begin
-        first_passed[lane] <= 1'b0;
-      end else begin
-        first_passed[lane] <= newer_pairs;
-      end
-    end
+    assign first_ahead   = first_place - read_ptr[lane];
+    assign discard_ahead = write_ptr[lane] + PTR_W'(in_valid[lane]) - read_ptr[lane];
+    assign first_dropped = discard[lane] && first_seen && first_ahead < discard_ahead;
 
     always_ff @(posedge clk) begin
       if (!rst_n || !lane_rx_lock[lane]) begin
         behind[lane] <= 1'b1;
-      end else if (first_new || (relock_count == 5'(RELOCK_WAIT) && !first_seen)) begin
+      end else if (first_new || first_dropped || (relock_count == 5'(RELOCK_WAIT) && !first_seen)) begin
         behind[lane] <= 1'b0;
       end
     end
@@ -507,25 +475,6 @@ module link_deskew
     end
   end
 
-  // Skew of the last alignment on first words: the lane whose first word
-  // was credited first, and by how many cycles, up to 127
-  logic [7:0] skew_measured;
-
-  assign skew_measured = (first_age[1] > first_age[0]) ? first_age[1] - first_age[0]
-                                                       : first_age[0] - first_age[1];
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      skew_known  <= 1'b0;
-      skew_lane   <= 1'b0;
-      skew_cycles <= '0;
-    end else if (release_pair && first[0] && first[1] && first_latest[0] && first_latest[1]) begin
-      skew_known  <= 1'b1;
-      skew_lane   <= first_age[1] > first_age[0];
-      skew_cycles <= skew_measured[7] ? 7'h7F : skew_measured[6:0];
-    end
-  end
-
   // --------------------------------------------------------------------------
   // Read data register
   // --------------------------------------------------------------------------
