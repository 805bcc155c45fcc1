--- a/rtl/link/link_deskew.sv
+++ b/rtl/link/link_deskew.sv
@@ -78,6 +78,19 @@
   // The lane's valid flag is always set, so the deskew buffers keep the
   // first-word mark in its bit
   localparam int FLAG_FIRST  = FLAG_VALID;
+  // Burst of a lane's first word after its lock returns, judged against the
+  // other lane's first lock fall since the alignment and the skew measured
+  // there. A lane's status shows its lock falling about 6 cycles ahead of
+  // its last credit, and the next burst's first word comes at least nine
+  // words, 17 cycles, after the lane's last word, so the limit lies 16
+  // cycles past the skew. An early lane's first word waits until 10 cycles
+  // before the other lane's copy would be read.
+  localparam int BURST_MARGIN = 16;
+  localparam int PENDING_LEAD = 10;
+  // A lane credits its first word about 9 cycles after its lock returns on
+  // an alignment sequence and about 20 cycles after on a sync pattern, whose
+  // six further COM words come first
+  localparam int SYNC_CYCLES  = 15;
 
   // --------------------------------------------------------------------------
   // Lane input registers
@@ -154,6 +167,24 @@
   logic [1:0]             aged;
   logic                   aged_any;
   logic [1:0]             first_latest;
+  logic [1:0]             marker_raw;
+  logic [1:0]             lose;
+  logic [1:0]             fell;
+  logic [7:0]             fall_age     [2];
+  logic [1:0]             later_burst;
+  logic [1:0]             later_before;
+  logic [1:0]             pending;
+  logic [1:0]             tag_later;
+  logic [1:0]             tag_pending;
+  logic [1:0]             turn_early;
+  logic                   skew_lane;
+  logic [5:0]             skew_words;
+  logic [6:0]             skew_cycles;
+  logic [PTR_W:0]         behind_words [2];
+  logic                   hold_lane;
+  logic                   waiting_prev;
+  logic                   release_pair;
+  logic [1:0]             lock_prev;
 
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
 
@@ -162,6 +193,7 @@
     logic [4:0]       relock_count;
     logic             first_seen;
     logic             first_new;
+    logic             first_return;
 
     // Until the other lane has sent a word since it locked, it discards
     // nothing, so no wait bounds how old a held marker is. A lane then
@@ -177,6 +209,8 @@
       words <= {1'b0, held[lane]} + (PTR_W+1)'(credit_count[lane]);
     end
 
+    assign behind_words[lane] = words;
+
     // Reset acts through the counts and the lock, which reset holds at zero
     // A lane whose own burst has ended holds the words of that burst up to
     // its next first word, which the other lane's burst end within the skew
@@ -331,9 +365,10 @@
     assign read_row        = read_bypass[lane] ? through_row[lane] : ram_row[lane];
     assign read_word[lane] = read_ptr[lane][0] ? read_row[ROW_W-1:LANE_WORD_W] : read_row[LANE_WORD_W-1:0];
     assign first[lane]     = read_valid[lane] & read_word[lane][FLAG_FIRST];
-    assign marker[lane]    = read_valid[lane] & fresh[lane] & read_word[lane][FLAG_MARKER] &
-                             (!behind[lane] | (read_word[lane][FLAG_FIRST] &
-                              ((first_seen & first_latest[lane]) | !hold_over)));
+    assign marker_raw[lane] = read_valid[lane] & read_word[lane][FLAG_MARKER] &
+                              ((fresh[lane] & (!behind[lane] | (read_word[lane][FLAG_FIRST] &
+                                ((first_seen & first_latest[lane]) | !hold_over)))) |
+                               first_return);
 
     // Words after a loss of lock belong to the ended burst up to the first
     // word credited after it, and their markers are read past. A first word
@@ -361,6 +396,7 @@
 
     assign first_latest[lane] = read_ptr[lane] == first_place;
     assign first_new          = first[lane] && first_seen && first_latest[lane];
+    assign first_return       = behind[lane] && first_new;
 
     // A discard moves the read to the write side: it passes the first word
     // credited since the lock returned where that word has been written or
@@ -390,15 +426,17 @@
     // The two lanes' counts can straddle a marker, so the other flushes skip
     // nothing. A realign command finds both lanes at the same link word,
     // since pops are joint, and after a burst end the next word is the new
-    // burst's own marker.
+    // burst's own marker. A lane in reset counts nothing, since its credited
+    // words are lost with it, and the count ends at a lane's first word
+    // since its lock returned, which is its marker.
     logic [PTR_W-1:0] stale_count;
 
     always_ff @(posedge clk) begin
-      if (!rst_n) begin
+      if (!rst_n || !up_q[lane]) begin
         stale_count <= '0;
       end else if (flush && stream_lost) begin
         stale_count <= PTR_W'(credit_count[lane]) + PTR_W'(in_flight[lane]) + PTR_W'(STALE_EXTRA);
-      end else if (flush) begin
+      end else if (flush || first_return) begin
         stale_count <= '0;
       end else if (advance[lane] && stale_count != '0) begin
         stale_count <= stale_count - 1'b1;
@@ -410,10 +448,94 @@
         fresh[lane] <= 1'b1;
       end else begin
         fresh[lane] <= !flush && !aged[lane] &&
-                       (stale_count == '0 || (stale_count == PTR_W'(1) && advance[lane]));
+                       (stale_count == '0 || (stale_count == PTR_W'(1) && advance[lane]) || first_return);
+      end
+    end
+
+    // Burst of the words after a lock fall. The link keeps the skew of its
+    // last alignment. A lane's first word after its lock returns belongs to
+    // the aligned burst while the other lane still has lock in it, and
+    // otherwise if it comes within that burst's reach on this lane, counted
+    // from the other lane's first lock fall. An early lane's first word
+    // that comes while the other lane still has lock waits until its copy
+    // on the other lane is due, and belongs to the next burst if that
+    // lane's lock falls first. The words of a lane that has kept lock
+    // since the alignment belong to the aligned burst.
+    logic [6:0] pending_count;
+    logic       lane_early;
+    logic [7:0] burst_reach;
+    logic       at_return;
+
+    assign lane_early  = skew_lane == 1'(lane) && skew_cycles != '0;
+    assign burst_reach = !lane_early                      ? 8'(BURST_MARGIN) + 8'(skew_cycles)
+                       : skew_cycles < 7'(BURST_MARGIN)   ? 8'(BURST_MARGIN) - 8'(skew_cycles)
+                       :                                    8'd0;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || (release_pair && !flush)) begin
+        fell[lane]     <= rst_n && !lane_rx_lock[lane];
+        fall_age[lane] <= '1;
+      end else if (lock_prev[lane] && !lane_rx_lock[lane] && !fell[lane]) begin
+        fell[lane]     <= 1'b1;
+        fall_age[lane] <= '0;
+      end else if (fell[lane] && fall_age[lane] != '1) begin
+        fall_age[lane] <= fall_age[lane] + 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || (release_pair && !flush)) begin
+        later_burst[lane]  <= 1'b0;
+        later_before[lane] <= 1'b0;
+        pending[lane]      <= 1'b0;
+        pending_count      <= '0;
+      end else if (credit_first && fell[lane]) begin
+        later_before[lane] <= later_burst[lane];
+        if (!fell[1 - lane]) begin
+          later_burst[lane] <= 1'b0;
+          pending[lane]     <= lane_early && skew_cycles > 7'(PENDING_LEAD);
+          pending_count     <= skew_cycles - 7'(PENDING_LEAD);
+        end else begin
+          later_burst[lane] <= fall_age[1 - lane] >= burst_reach;
+          pending[lane]     <= 1'b0;
+        end
+      end else if (pending[lane]) begin
+        if (fell[1 - lane]) begin
+          later_burst[lane] <= 1'b1;
+          pending[lane]     <= 1'b0;
+        end else if (pending_count == '0) begin
+          pending[lane]     <= 1'b0;
+        end else begin
+          pending_count     <= pending_count - 1'b1;
+        end
+      end
+    end
+
+    // A held marker never pairs with the other lane's marker of a later
+    // burst, nor with any marker while that lane's first word waits. A lane
+    // that holds a first word while a newer one is credited keeps its
+    // burst.
+    assign at_return         = !behind[lane] || first_latest[lane];
+    assign tag_later[lane]   = at_return ? later_burst[lane] : later_before[lane];
+    assign tag_pending[lane] = pending[lane] && at_return;
+    assign lose[lane]        = marker_raw[1 - lane] & ((!tag_later[lane] & tag_later[1 - lane]) | tag_pending[1 - lane]);
+
+    // An aligned link meets a lane's first word of a later burst, or the
+    // early lane's waiting first word after a sync pattern, before the
+    // other lane's burst has ended. It ends the alignment as a burst end
+    // does, since the other lane's words up to its own burst end have no
+    // partner.
+    logic synced;
+
+    always_ff @(posedge clk) begin
+      if (credit_first) begin
+        synced <= relock_count >= 5'(SYNC_CYCLES);
       end
     end
 
+    assign turn_early[lane]  = first_latest[lane] && (later_burst[lane] || (pending[lane] && synced));
+    assign marker[lane]      = marker_raw[lane] & !lose[lane];
+
     // Read pointer and read-valid
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -457,10 +579,9 @@
   logic burst_turn;
   logic turn_q;
   logic pair_step;
-  logic release_pair;
 
   assign pair_ready   = read_valid[0] & read_valid[1] & rx_ready_q & output_room;
-  assign burst_turn   = (first[0] & behind[1]) | (first[1] & behind[0]);
+  assign burst_turn   = (first[0] & (behind[1] | turn_early[0])) | (first[1] & (behind[0] | turn_early[1]));
   assign pair_step    = pair_ready & !burst_turn & !turn_q;
   assign release_pair = !aligned_q & marker[0] & marker[1];
 
@@ -509,6 +630,10 @@
   logic [6:0] wait_count;
   logic       waiting;
   logic       other_discard;
+  logic       holder_change;
+  logic       passed_over;
+  logic       hold_pending;
+  logic [7:0] passed_words;
 
   // Aligned markers come as a pair without a code or disparity error
   assign marker_mismatch = pair_valid &
@@ -516,14 +641,46 @@
                             (pair_word[0][FLAG_MARKER] & (pair_word[0][FLAG_CODE_ERR] | pair_word[0][FLAG_DISP_ERR])) |
                             (pair_word[1][FLAG_MARKER] & (pair_word[1][FLAG_CODE_ERR] | pair_word[1][FLAG_DISP_ERR])));
 
-  // Words discarded by one lane while the other holds its marker
+  // Words discarded by one lane while the other holds its marker. Words
+  // that came before the held marker do not count where its copy on the
+  // other lane can only come later: behind a marker that gave way to the
+  // other lane's marker of a later burst, and ahead of the early lane's
+  // waiting first word.
   assign waiting       = !aligned_q & (marker[0] ^ marker[1]);
-  assign other_discard = marker[0] ? advance[1] : advance[0];
+  assign other_discard = marker[0] ? advance[1] & !behind[1] : advance[0] & !behind[0];
+  assign holder_change = waiting & waiting_prev & (hold_lane != marker[1]);
+  assign passed_over   = (lose[0] & marker_raw[0]) | (lose[1] & marker_raw[1]);
+  assign hold_pending  = waiting & (!waiting_prev | holder_change) &
+                         (marker[0] ? tag_pending[0] : tag_pending[1]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      waiting_prev <= 1'b0;
+      hold_lane    <= 1'b0;
+    end else begin
+      waiting_prev <= waiting;
+      if (waiting) begin
+        hold_lane <= marker[1];
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush || !waiting) begin
+      passed_words <= '0;
+    end else if (passed_over) begin
+      passed_words <= lose[0] ? behind_words[0] : behind_words[1];
+    end else if (hold_pending) begin
+      passed_words <= marker[0] ? behind_words[1] : behind_words[0];
+    end else if (other_discard && passed_words != '0) begin
+      passed_words <= passed_words - 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush || !waiting || holder_change) begin
       wait_count <= '0;
-    end else if (other_discard) begin
+    end else if (other_discard && passed_words == '0) begin
       wait_count <= wait_count + 1'b1;
     end
   end
@@ -534,7 +691,7 @@
   logic [6:0] hold_count;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || flush || !waiting) begin
+    if (!rst_n || flush || !waiting || holder_change) begin
       hold_count <= '0;
     end else if (!hold_over) begin
       hold_count <= hold_count + 1'b1;
@@ -543,11 +700,30 @@
 
   assign hold_over = hold_count == 7'(HOLD_CYCLES);
 
+  // Skew of the last alignment, the words that the early lane holds behind
+  // its marker beyond the late lane's, and the same skew in core cycles at
+  // 1.94 cycles a word
+  logic [PTR_W:0] skew_span;
+
+  assign skew_span = behind_words[1] > behind_words[0] ? behind_words[1] - behind_words[0]
+                                                       : behind_words[0] - behind_words[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skew_lane  <= 1'b0;
+      skew_words <= '0;
+    end else if (release_pair && !flush) begin
+      skew_lane  <= behind_words[1] > behind_words[0];
+      skew_words <= skew_span > (PTR_W+1)'(63) ? 6'd63 : 6'(skew_span);
+    end
+  end
+
+  assign skew_cycles = {skew_words, 1'b0} - 7'(skew_words[5:4]);
+
   // --------------------------------------------------------------------------
   // Alignment state
   // --------------------------------------------------------------------------
 
-  logic [1:0] lock_prev;
   logic       lanes_locked;
   logic       lock_rise;
   logic       ending;
