diff --git a/rtl/lane/lane_rx_align.sv b/rtl/lane/lane_rx_align.sv
index 4f89189..39b89da 100644
--- a/rtl/lane/lane_rx_align.sv
+++ b/rtl/lane/lane_rx_align.sv
@@ -10,6 +10,7 @@ module lane_rx_align (
   input  logic        lock_drop,
   output logic [19:0] aligned_data,
   output logic        aligned_last,
+  output logic        aligned_split,
   output logic        burst,
   output logic        lock
 );
@@ -163,10 +164,12 @@ module lane_rx_align (
   end
 
   // A word taken while the newer PHY word shows the burst low is the burst's
-  // last, and its code groups can lie partly after the burst
+  // last, and its code groups can lie partly after the burst. At a nonzero
+  // offset the word also takes bits of that newer PHY word.
   always_ff @(posedge clk) begin
-    aligned_data <= aligned;
-    aligned_last <= ~burst;
+    aligned_data  <= aligned;
+    aligned_last  <= ~burst;
+    aligned_split <= !position[0];
   end
 
 endmodule
diff --git a/rtl/lane/lane_rx_decode.sv b/rtl/lane/lane_rx_decode.sv
index 6337c25..caac278 100644
--- a/rtl/lane/lane_rx_decode.sv
+++ b/rtl/lane/lane_rx_decode.sv
@@ -2,11 +2,14 @@
 // lane_rx_decode.sv : receive 8b10b decode and lock loss count
 // ============================================================================
 
-module lane_rx_decode (
+module lane_rx_decode
+  import pa_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic [19:0] aligned_data,
   input  logic        aligned_last,
+  input  logic        aligned_split,
   input  logic        aligned_lock,
   output logic [17:0] decoded_data,
   output logic [1:0]  decoded_code_error,
@@ -25,7 +28,14 @@ module lane_rx_decode (
   logic [1:0] disparity_error;
   logic [1:0] error_count;
   logic       word_code_error;
-  logic       last_dropped;
+  logic [8:0] group [2];
+  logic       open_word;
+  logic       open_marker;
+  logic       open_next;
+  logic       marker_next;
+  logic [1:0] kept;
+  logic [1:0] kept_code_error;
+  logic [1:0] kept_disparity_error;
 
   // Two decoders in line order
   assign disparity_chain[0] = disparity;
@@ -42,11 +52,49 @@ module lane_rx_decode (
     );
   end
 
-  // The line is idle after a burst, so in the burst's last word a code
-  // error marks the burst end. It raises no event, and a last word whose
-  // first code group holds one is not passed on.
-  assign word_code_error = (|code_error) & ~aligned_last;
-  assign last_dropped    = aligned_last & code_error[0];
+  // Pairing of code groups into lane words, as the line sends them: a COM
+  // ends a word, a MRK starts one unless it follows a MRK that started one,
+  // and every other code group, SKP included, starts or ends one in turn.
+  // A burst ends after a whole lane word, so in the burst's last aligned
+  // word a code group that would start a lane word lies after the burst,
+  // except where the whole word lies in the older PHY word, which was
+  // received with the burst flag high. Whatever the line holds there, such
+  // a code group raises no event and goes on as SKP, which the packing
+  // stage removes.
+  always_comb begin
+    open_next   = open_word;
+    marker_next = open_marker;
+    kept        = 2'b11;
+    for (int g = 0; g < 2; g++) begin
+      group[g] = {control[g], data[g]};
+      if (aligned_last && !open_next && (g == 1 || aligned_split)) begin
+        kept[g] = 1'b0;
+      end else if (group[g] == CG_COM) begin
+        open_next = 1'b0;
+      end else if (!open_next || (group[g] == CG_MRK && !marker_next)) begin
+        open_next   = 1'b1;
+        marker_next = group[g] == CG_MRK;
+      end else begin
+        open_next = 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !aligned_lock) begin
+      open_word   <= 1'b0;
+      open_marker <= 1'b0;
+    end else begin
+      open_word   <= open_next;
+      open_marker <= marker_next;
+    end
+  end
+
+  assign kept_code_error      = code_error & kept;
+  assign kept_disparity_error = disparity_error & kept;
+
+  // A code error in the last word does not count towards a loss of lock
+  assign word_code_error = (|kept_code_error) & ~aligned_last;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -58,9 +106,9 @@ module lane_rx_decode (
 
   // Decoded word
   always_ff @(posedge clk) begin
-    decoded_data            <= {control[1], data[1], control[0], data[0]};
-    decoded_code_error      <= code_error;
-    decoded_disparity_error <= disparity_error;
+    decoded_data            <= {kept[1] ? group[1] : CG_SKP, kept[0] ? group[0] : CG_SKP};
+    decoded_code_error      <= kept_code_error;
+    decoded_disparity_error <= kept_disparity_error;
   end
 
   // Lock is dropped after four words in a row with a code error
@@ -72,10 +120,10 @@ module lane_rx_decode (
       code_error_event      <= 1'b0;
       disparity_error_event <= 1'b0;
     end else begin
-      decoded_lock          <= aligned_lock & ~lock_drop & ~last_dropped;
+      decoded_lock          <= aligned_lock & ~lock_drop;
       lock_drop             <= 1'b0;
-      code_error_event      <= aligned_lock & word_code_error;
-      disparity_error_event <= aligned_lock & (|disparity_error);
+      code_error_event      <= aligned_lock & (|kept_code_error);
+      disparity_error_event <= aligned_lock & (|kept_disparity_error);
       if (!aligned_lock || !word_code_error || lock_drop) begin
         error_count <= '0;
       end else if (error_count == 2'd3) begin
diff --git a/rtl/lane/pa_lane.sv b/rtl/lane/pa_lane.sv
index 312cd28..c96e033 100644
--- a/rtl/lane/pa_lane.sv
+++ b/rtl/lane/pa_lane.sv
@@ -105,6 +105,7 @@ module pa_lane
 
   logic [19:0]            aligned_data;
   logic                   aligned_last;
+  logic                   aligned_split;
   logic                   rx_burst;
   logic                   rx_lock;
   logic                   lock_drop;
@@ -130,6 +131,7 @@ module pa_lane
     .lock_drop    (lock_drop),
     .aligned_data (aligned_data),
     .aligned_last (aligned_last),
+    .aligned_split (aligned_split),
     .burst        (rx_burst),
     .lock         (rx_lock)
   );
@@ -139,6 +141,7 @@ module pa_lane
     .rst_n                   (rx_rst_n),
     .aligned_data            (aligned_data),
     .aligned_last            (aligned_last),
+    .aligned_split           (aligned_split),
     .aligned_lock            (rx_lock),
     .decoded_data            (decoded_data),
     .decoded_code_error      (decoded_code_error),
diff --git a/rtl/link/link_deskew.sv b/rtl/link/link_deskew.sv
index 4c6a5c6..75785d6 100644
--- a/rtl/link/link_deskew.sv
+++ b/rtl/link/link_deskew.sv
@@ -75,6 +75,12 @@ module link_deskew
   // first word of the same burst comes within the skew window, 112 cycles,
   // and the next alignment sequence's marker 233 cycles or more after it
   localparam int HOLD_CYCLES = 124;
+  // Spread of the two lanes' first-word credits about the skew of the last
+  // alignment on first words: the skew moves by a word or two with the
+  // crossings, while a burst and the gap and sync pattern after it take at
+  // least 11 words, 21 cycles
+  localparam int SKEW_SPREAD = 8;
+  localparam logic signed [9:0] SPREAD_LIMIT = 10'(SKEW_SPREAD);
   // The lane's valid flag is always set, so the deskew buffers keep the
   // first-word mark in its bit
   localparam int FLAG_FIRST  = FLAG_VALID;
@@ -153,11 +159,20 @@ module link_deskew
   logic [1:0]             quiet;
   logic [1:0]             aged;
   logic                   aged_any;
+  logic [7:0]             first_age    [2];
+  logic [1:0]             first_latest;
+  logic [1:0]             first_passed;
+  logic                   skew_known;
+  logic                   skew_lane;
+  logic [6:0]             skew_cycles;
 
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
 
     logic [PTR_W-1:0] read_ptr_next;
     logic [ROW_W-1:0] read_row;
+    logic [4:0]       relock_count;
+    logic             first_seen;
+    logic             first_new;
 
     // Until the other lane has sent a word since it locked, it discards
     // nothing, so no wait bounds how old a held marker is. A lane then
@@ -174,8 +189,12 @@ module link_deskew
     end
 
     // Reset acts through the counts and the lock, which reset holds at zero
+    // A lane whose own burst has ended holds the words of that burst up to
+    // its next first word, which the other lane's burst end within the skew
+    // window still pairs, so the limit counts only once its read is at or
+    // past that first word.
     always_ff @(posedge clk) begin
-      aged[lane] <= quiet[1 - lane] && words > (PTR_W+1)'(AGE_WAIT + 1);
+      aged[lane] <= quiet[1 - lane] && !behind[lane] && words > (PTR_W+1)'(AGE_WAIT + 1);
     end
 
     // No word since the lane locked
@@ -244,13 +263,24 @@ module link_deskew
       end
     end
 
-    // Place of the latest first word
+    // Place of the latest first word, and the cycles since its credit,
+    // which stop at 255
     always_ff @(posedge clk) begin
       if (credit_first) begin
         first_place <= credit_place;
       end
     end
 
+    always_ff @(posedge clk) begin
+      if (!rst_n || !up_q[lane]) begin
+        first_age[lane] <= '1;
+      end else if (credit_first) begin
+        first_age[lane] <= '0;
+      end else if (first_age[lane] != '1) begin
+        first_age[lane] <= first_age[lane] + 1'b1;
+      end
+    end
+
     // Marks of popped words on their way, oldest in bit 0
     assign flight_slot = in_flight[lane] - 3'(in_valid[lane] && in_flight[lane] != '0);
 
@@ -324,7 +354,9 @@ module link_deskew
     assign read_word[lane] = read_ptr[lane][0] ? read_row[ROW_W-1:LANE_WORD_W] : read_row[LANE_WORD_W-1:0];
     assign first[lane]     = read_valid[lane] & read_word[lane][FLAG_FIRST];
     assign marker[lane]    = read_valid[lane] & fresh[lane] & read_word[lane][FLAG_MARKER] &
-                             ((read_word[lane][FLAG_FIRST] & !hold_over) | !behind[lane]);
+                             (!behind[lane] | (read_word[lane][FLAG_FIRST] &
+                              ((first_seen & first_latest[lane]) |
+                               (!hold_over & !(first_passed[lane] & !first_latest[lane])))));
 
     // Words after a loss of lock belong to the ended burst up to the first
     // word credited after it, and their markers are read past. A first word
@@ -332,9 +364,6 @@ module link_deskew
     // with no gap in its words, after a cut of a few words, marks no first
     // word, so then the mark is dropped RELOCK_WAIT cycles after its lock
     // returns, when a first word would have been credited.
-    logic [4:0] relock_count;
-    logic       first_seen;
-    logic       first_new;
 
     always_ff @(posedge clk) begin
       if (!lane_rx_lock[lane]) begin
@@ -350,7 +379,33 @@ module link_deskew
       end
     end
 
-    assign first_new = first[lane] && first_seen && read_ptr[lane] == first_place;
+    assign first_latest[lane] = read_ptr[lane] == first_place;
+    assign first_new          = first[lane] && first_seen && first_latest[lane];
+
+    // A first word held from before a loss of lock, with a newer first word
+    // behind it, belongs to a burst that the other lane missed when the
+    // other lane's first word came as far after the newer one as the other
+    // lane's first word came after this lane's at the last alignment on
+    // first words. The other lane's first word then pairs with the newer
+    // one, and the held one is read past.
+    logic signed [9:0] credit_gap;
+    logic signed [9:0] skew_gap;
+    logic signed [9:0] gap_error;
+    logic              newer_pairs;
+
+    assign credit_gap  = 10'(first_age[lane]) - 10'(first_age[1 - lane]);
+    assign skew_gap    = (skew_lane == 1'(lane)) ? 10'(skew_cycles) : -10'(skew_cycles);
+    assign gap_error   = credit_gap - skew_gap;
+    assign newer_pairs = skew_known && first_seen && !first_age[1 - lane][7] &&
+                         gap_error <= SPREAD_LIMIT && gap_error >= -SPREAD_LIMIT;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        first_passed[lane] <= 1'b0;
+      end else begin
+        first_passed[lane] <= newer_pairs;
+      end
+    end
 
     always_ff @(posedge clk) begin
       if (!rst_n || !lane_rx_lock[lane]) begin
@@ -452,6 +507,25 @@ module link_deskew
     end
   end
 
+  // Skew of the last alignment on first words: the lane whose first word
+  // was credited first, and by how many cycles, up to 127
+  logic [7:0] skew_measured;
+
+  assign skew_measured = (first_age[1] > first_age[0]) ? first_age[1] - first_age[0]
+                                                       : first_age[0] - first_age[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skew_known  <= 1'b0;
+      skew_lane   <= 1'b0;
+      skew_cycles <= '0;
+    end else if (release_pair && first[0] && first[1] && first_latest[0] && first_latest[1]) begin
+      skew_known  <= 1'b1;
+      skew_lane   <= first_age[1] > first_age[0];
+      skew_cycles <= skew_measured[7] ? 7'h7F : skew_measured[6:0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read data register
   // --------------------------------------------------------------------------
@@ -544,14 +618,15 @@ module link_deskew
   assign realign_now      = stream_lost | cmd_realign;
 
   // The end of a burst takes lock away without an error. Pairs already in
-  // the buffers are still delivered, however long rx_ready stays low, and
+  // the buffers or in the read data register are still delivered, however
+  // long rx_ready stays low, and
   // alignment ends quietly once a lane shows the first word of its next
   // burst, or once no pair is left and either no pop has been made for
   // END_IDLE cycles or a lane has locked on a new burst. The first word
   // comes from the buffer read, so its end is taken a cycle later, while
   // the held pair stops the reads.
   assign ending       = aligned_q & !lanes_locked;
-  assign pair_waiting = held[0] != '0 && held[1] != '0;
+  assign pair_waiting = (held[0] != '0 && held[1] != '0) || pair_valid;
   assign end_idle     = ending & !turn_q & !pair_waiting & (end_count == 5'(END_IDLE) | relock | lock_rise);
   assign end_now      = end_idle | turn_q;
   assign flush        = realign_now | end_now;
