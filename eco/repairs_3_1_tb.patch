diff --git a/tb/phy_line.sv b/tb/phy_line.sv
index cedae6d..0d60df9 100644
--- a/tb/phy_line.sv
+++ b/tb/phy_line.sv
@@ -779,7 +779,7 @@ module phy_line
     out_word = '0;
     out_burst = '0;
     if (script_q[SOURCE].size() == 0) return;
-    next = script_q[SOURCE].pop_front();
+    next = script_encode(SOURCE, script_q[SOURCE].pop_front());
     for (int l = 0; l < 2; l++) begin
       out_word[l] = next.word[l];
       out_burst[l] = next.burst[l];
@@ -955,6 +955,9 @@ module phy_line
         // New word half a period before the sampling edge
         current = (delay_q[l].size() != 0) ? delay_q[l].pop_front() : '0;
 
+        // Random bits on the line outside the bursts, where a test asks
+        if (line_noise[LANE] && !current[20]) current[19:0] = 20'(rnd(RNG_LINE + LANE));
+
         // New word boundary, taken only where the wire is idle
         if (rx_next_offset[LANE] >= 0 && !current[20] && !previous[20]) begin
           if ((rx_next_offset[LANE] != 0) != (shift != 0))
diff --git a/tb/totana_pa_tb.sv b/tb/totana_pa_tb.sv
index fe0d11a..d79f571 100644
--- a/tb/totana_pa_tb.sv
+++ b/tb/totana_pa_tb.sv
@@ -297,6 +297,7 @@ module totana_pa_tb;
     end
     for (int n = 0; n < LANES; n++) begin
       lane_gap_insert[n] = 0;
+      line_noise[n] = 1'b0;
       lane_cut[n] = 1'b0;
       cut_state[n] = CUT_IDLE;
     end
@@ -355,7 +356,8 @@ module totana_pa_tb;
         // each miss
         if (name == "lane_cut") error_limit = 2000;
       end
-      "burst_gap", "burst_short", "burst_last_word", "comma_offset", "realign_storm": begin
+      "burst_gap", "burst_short", "burst_last_word", "comma_offset", "realign_storm", "burst_next_word",
+      "burst_line_noise", "burst_missed", "burst_end_skew": begin
         // Both lanes of a link on one wire length and phase, so that skew
         // and word boundaries are set by the test alone
         if (wires) begin
@@ -387,6 +389,7 @@ module totana_pa_tb;
                          "reset_ports", "reset_core_events", "reset_core_burst", "lane_cfg_change", "pacp_cut",
                          "pacp_position"};
       "bursts": return '{"realign_storm", "burst_last_word", "comma_offset", "burst_short", "burst_gap"};
+      "boundaries": return '{"burst_next_word", "burst_line_noise", "burst_missed", "burst_end_skew"};
       default:             return '{run};
     endcase
   endfunction
@@ -4079,10 +4082,9 @@ module totana_pa_tb;
   // Receive alignment across bursts
   // ==========================================================================
 
-  // Scripted far end of each sending link, with the disparity, scrambler and
-  // interval counters that a transmitter keeps per lane
-  bit          far_rd [LINKS][2];
-  bit [15:0]   far_scrambler [LINKS][2];
+  // Scripted far end of each sending link, with the interval counters that
+  // a transmitter keeps per lane
+  bit          far_start_next [LINKS];
   int          far_skip [LINKS];
   int          far_marker [LINKS];
   int          far_skip_count [LINKS];
@@ -4093,47 +4095,30 @@ module totana_pa_tb;
   int          far_broken [LINKS];
   int          far_skew [LINKS];
 
-  function automatic bit [9:0] far_group(int k, int l, bit [8:0] group, bit broken);
-    bit [23:0] step;
-    bit [7:0]  value;
-    bit [9:0]  code;
-    value = group[7:0];
-    if (group == {1'b1, K_COM}) begin
-      far_scrambler[k][l] = 16'hFFFF;
-    end else if (group != {1'b1, K_SKP}) begin
-      step = scramble(far_scrambler[k][l]);
-      far_scrambler[k][l] = step[23:8];
-      if (!group[8]) value = value ^ step[7:0];
-    end
-    code = encode(group[8], value, far_rd[k][l]);
-    far_rd[k][l] = rd_after(code, far_rd[k][l]);
-    return broken ? invalid_form(code) : code;
-  endfunction
-
   // One line word: the lane word of each symbol, or the same two code
-  // groups on both lanes. A broken code group keeps the disparity of the
-  // one it replaces.
+  // groups on both lanes
   function automatic void far_word(int k, bit [8:0] first, bit [8:0] second, bit user = 1'b0,
                                    bit [1:0][16:0] symbol = '0);
     script_word_t next;
-    bit [8:0]     group [2];
     next = '0;
+    next.coded = 1'b1;
+    next.start = far_start_next[k];
     next.lost_ok = far_lost[k];
+    next.broken = {far_broken[k] > 1, far_broken[k] > 0};
     for (int l = 0; l < 2; l++) begin
-      group[0] = user ? symbol[l][16:8] : first;
-      group[1] = user ? {1'b0, symbol[l][7:0]} : second;
-      next.word[l][9:0] = far_group(k, l, group[0], far_broken[k] > 0);
-      next.word[l][19:10] = far_group(k, l, group[1], far_broken[k] > 1);
+      next.group[l][0] = user ? symbol[l][16:8] : first;
+      next.group[l][1] = user ? {1'b0, symbol[l][7:0]} : second;
       next.burst[l] = 1'b1;
       next.user[l] = user;
       next.symbol[l] = symbol[l];
     end
+    far_start_next[k] = 1'b0;
 
     // Cut wire
     for (int l = 0; l < 2; l++) begin
       if (far_cut[k][l] == 0) continue;
       far_cut[k][l]--;
-      next.word[l] = '0;
+      next.cut[l] = 1'b1;
       next.burst[l] = 1'b0;
       next.lost_ok = 1'b1;
     end
@@ -4163,10 +4148,7 @@ module totana_pa_tb;
 
   // Sync pattern, its first COM code groups broken if asked, and marker word
   function automatic void far_start(int k, int broken = 0);
-    for (int l = 0; l < 2; l++) begin
-      far_rd[k][l] = 1'b0;
-      far_scrambler[k][l] = 16'hFFFF;
-    end
+    far_start_next[k] = 1'b1;
     far_broken[k] = broken;
     for (int i = 0; i < 8; i++) far_word(k, {1'b1, K_COM}, {1'b1, K_COM});
     far_broken[k] = 0;
@@ -4606,6 +4588,212 @@ module totana_pa_tb;
     final_events('0);
   endtask
 
+  // ==========================================================================
+  // Burst boundaries
+  // ==========================================================================
+
+  // A burst of the given data words that ends directly after a data word,
+  // and the next burst after the given idle words, with the given lane of
+  // the receiving link late by the given skew. Every word of both bursts
+  // must arrive in order, the first burst's last word before the second
+  // burst's first, with no event. Where asked, the user holds rx_ready low
+  // for 64 cycles from the given words before the first burst's end
+  // reaches the late lane.
+  task automatic boundary_case(int k, int late, int skew, int words, int gap, int even_offset, int odd_offset,
+                               int hold_at = -1);
+    int r;
+    r = k ^ 1;
+    far_flush(k);
+    far_set_skew(k, late, skew);
+    rx_next_offset[2 * r] = even_offset;
+    rx_next_offset[2 * r + 1] = odd_offset;
+    note($sformatf("link%0d: lane %0d late by %0d words, bit offsets %0d and %0d, M = %0d, burst of %0d words, next after %0d idle words",
+                   r, late, skew, even_offset, odd_offset, far_marker[k], words, gap));
+    far_idle(k, 40);
+    far_start(k);
+    far_data(k, words);
+    far_idle(k, gap);
+    far_start(k);
+    far_data(k, 60);
+    far_filler(k, 2);
+    if (hold_at >= 0) begin
+      // The first burst's last word leaves the far end with the gap, the
+      // next burst's start and its 62 words still to send
+      while (script_q[k].size() > gap + 71 + hold_at) wait_core(1);
+      wait_ns(line_words[late] * TX_PERIOD_NS);
+      note($sformatf("link%0d: rx_ready low for 64 cycles, %0d words before the burst end", r, hold_at));
+      rx_mode[r] = RX_HOLD;
+      wait_core(64);
+      rx_mode[r] = RX_ALWAYS;
+    end
+    far_flush(k);
+    check_events(r, '0, '0);
+    clear_events(r);
+  endtask
+
+  task automatic boundary_sweep(int k, int marker, int lane);
+    int n;
+    n = 2 * (k ^ 1) + lane;
+    far_marker[k] = marker;
+    boundary_case(k, n, 0, 100, 5, 10, 12);
+    boundary_case(k, n, 1, 150, 6, 10, 12);
+    boundary_case(k, n, 0, 200, 6, 3, 17);
+    boundary_case(k, n, 1, 120, 5, 0, 0);
+    boundary_case(k, n, 27, 22, 5, 10, 12);
+    boundary_case(k, n, 40, 130, 5, 10, 12, 8);
+    boundary_case(k, n, 48, 170, 3, 10, 12, 2);
+    boundary_case(k, n, 56, 110, 10, 10, 12, 16);
+  endtask
+
+  task automatic test_burst_next_word();
+    far_startup(4'b1111, 0, 0);
+    fork
+      boundary_sweep(0, 0, 0);
+      boundary_sweep(1, 150, 1);
+      boundary_sweep(2, 0, 1);
+      boundary_sweep(3, 150, 0);
+    join
+    drain();
+    final_events('0);
+  endtask
+
+  // Bursts that end directly after a data word with random bits on the
+  // line between bursts, at random bit offsets. Each word of each burst
+  // must arrive, and nothing else, with no event.
+  task automatic noise_sweep(int k, int marker, int skew);
+    int r;
+    int offset [2];
+    r = k ^ 1;
+    far_marker[k] = marker;
+    far_flush(k);
+    far_set_skew(k, 2 * r + 1, skew);
+    for (int l = 0; l < 2; l++) line_noise[2 * r + l] = 1'b1;
+    for (int b = 0; b < 12; b++) begin
+      far_flush(k);
+      for (int l = 0; l < 2; l++) begin
+        offset[l] = rnd_range(RNG_TEST + k, 0, 19);
+        rx_next_offset[2 * r + l] = offset[l];
+      end
+      note($sformatf("link%0d: lane %0d late by %0d words, bit offsets %0d and %0d, random bits between bursts",
+                     r, 2 * r + 1, skew, offset[0], offset[1]));
+      far_idle(k, 6);
+      far_start(k);
+      far_data(k, rnd_range(RNG_TEST + k, 20, 60));
+    end
+    far_flush(k);
+    check_events(r, '0, '0);
+    clear_events(r);
+  endtask
+
+  task automatic test_burst_line_noise();
+    far_startup(4'b1111, 0, 0);
+    fork
+      noise_sweep(0, 0, 0);
+      noise_sweep(1, 150, 13);
+      noise_sweep(2, 0, 27);
+      noise_sweep(3, 150, 40);
+    join
+    drain();
+    final_events('0);
+  endtask
+
+  // A burst that both lanes receive, then a short burst that the odd lane
+  // misses, its burst flag low from before the sync pattern to the end,
+  // and the next burst on both lanes after the given idle words, with the
+  // odd lane late by the given skew. The short burst may be dropped; the
+  // bursts around it must arrive whole, with no mismatched word and no
+  // event.
+  task automatic missed_case(int k, int skew, int words, int gap);
+    int r;
+    r = k ^ 1;
+    far_catch_up(k);
+    note($sformatf("link%0d: lane %0d late by %0d words misses a burst of %0d words, next burst after %0d idle words",
+                   r, 2 * r + 1, skew, words, gap));
+    far_idle(k, 40);
+    far_start(k);
+    far_data(k, 40);
+    far_idle(k, 40);
+    far_lost[k] = 1'b1;
+    far_cut[k][1] = 9 + words;
+    far_start(k);
+    far_data(k, words);
+    far_lost[k] = 1'b0;
+    far_idle(k, gap);
+    far_start(k);
+    far_data(k, 60);
+    far_filler(k, 2);
+  endtask
+
+  task automatic missed_sweep(int k, int skew);
+    int r;
+    r = k ^ 1;
+    far_flush(k);
+    far_set_skew(k, 2 * r + 1, skew);
+    missed_case(k, skew, 11, 7);
+    missed_case(k, skew, 8, 2);
+    missed_case(k, skew, 40, 12);
+    missed_case(k, skew, 20, 4);
+    far_flush(k);
+    check_events(r, '0, '0);
+    clear_events(r);
+  endtask
+
+  task automatic test_burst_missed();
+    far_startup(4'b1111, 0, 0);
+    fork
+      missed_sweep(0, 0);
+      missed_sweep(1, 40);
+      missed_sweep(2, 22);
+      missed_sweep(3, 9);
+    join
+    drain();
+    final_events('0);
+  endtask
+
+  // Bursts of 20 to 800 words with the odd lane early by 47 words and
+  // markers every 280 words, every other burst followed by a gap of 2 to
+  // 8 idle words, while the user holds rx_ready low in legal runs. Every
+  // word must arrive, with no event.
+  task automatic end_skew_sweep(int k, int first);
+    int r;
+    int words;
+    int gap;
+    r = k ^ 1;
+    far_marker[k] = 280;
+    far_flush(k);
+    far_set_skew(k, 2 * r, 47);
+    rx_mode[r] = RX_SHARE;
+    for (int b = 0; b < 8; b++) begin
+      words = (b == first) ? 582 : rnd_range(RNG_TEST + k, 20, 800);
+      gap = (b % 2 == 1) ? 40 : (b == first) ? 4 : rnd_range(RNG_TEST + k, 2, 8);
+      far_catch_up(k);
+      note($sformatf("link%0d: lane %0d early by 47 words, M = 280, burst of %0d words, next after %0d idle words",
+                     r, 2 * r + 1, words, gap));
+      far_start(k);
+      far_data(k, words);
+      far_idle(k, gap);
+    end
+    far_start(k);
+    far_data(k, 40);
+    far_filler(k, 2);
+    far_flush(k);
+    rx_mode[r] = RX_ALWAYS;
+    check_events(r, '0, '0);
+    clear_events(r);
+  endtask
+
+  task automatic test_burst_end_skew();
+    far_startup(4'b1111, 0, 0);
+    fork
+      end_skew_sweep(0, 0);
+      end_skew_sweep(1, 2);
+      end_skew_sweep(2, 4);
+      end_skew_sweep(3, 6);
+    join
+    drain();
+    final_events('0);
+  endtask
+
   // ==========================================================================
   // Realignment across an alignment sequence
   // ==========================================================================
@@ -5868,6 +6056,10 @@ module totana_pa_tb;
       "burst_last_word":  test_burst_last_word();
       "burst_short":      test_burst_short();
       "comma_offset":     test_comma_offset();
+      "burst_next_word":  test_burst_next_word();
+      "burst_line_noise": test_burst_line_noise();
+      "burst_missed":     test_burst_missed();
+      "burst_end_skew":   test_burst_end_skew();
       "realign_storm":    test_realign_storm();
       default:        fail($sformatf("no test named %s", name));
     endcase
diff --git a/tb/totana_pa_tb_pkg.sv b/tb/totana_pa_tb_pkg.sv
index 98b2593..448a55d 100644
--- a/tb/totana_pa_tb_pkg.sv
+++ b/tb/totana_pa_tb_pkg.sv
@@ -140,6 +140,7 @@ package totana_pa_tb_pkg;
   realtime  line_delay_ns [LANES];
   bit       line_cut [LINKS];
   int       lane_gap_insert [LANES];
+  bit       line_noise [LANES];
   inject_t  inject_kind [LINKS];
   int       inject_lane [LINKS];
   int       inject_count [LINKS];
@@ -243,6 +244,7 @@ package totana_pa_tb_pkg;
   localparam int RNG_TX   = 4;
   localparam int RNG_RX   = 8;
   localparam int RNG_REG  = 20;
+  localparam int RNG_LINE = 12;
 
   // ==========================================================================
   // 8b10b
@@ -636,18 +638,60 @@ package totana_pa_tb_pkg;
 
   // One clk_tx cycle of a sending link's line, both logical lanes, taken in
   // place of its pins while script_on is set. User symbols are scored as
-  // their word leaves.
+  // their word leaves. The far end queues code group values, and each word
+  // is encoded as it leaves, so the encoder has one caller.
   typedef struct packed {
-    bit [1:0]       burst;
-    bit [1:0][19:0] word;
-    bit [1:0]       user;
-    bit [1:0][16:0] symbol;
-    bit             lost_ok;
+    bit [1:0]           burst;
+    bit [1:0][19:0]     word;
+    bit [1:0]           user;
+    bit [1:0][16:0]     symbol;
+    bit                 lost_ok;
+    bit                 coded;
+    bit                 start;
+    bit [1:0]           broken;
+    bit [1:0]           cut;
+    bit [1:0][1:0][8:0] group;
   } script_word_t;
 
   bit           script_on [LINKS];
   script_word_t script_q [LINKS][$];
 
+  // Running disparity and scrambler of each scripted lane
+  bit           far_rd [LINKS][2];
+  bit [15:0]    far_scrambler [LINKS][2];
+
+  function automatic bit [9:0] far_group(int k, int l, bit [8:0] group, bit broken);
+    bit [23:0] step;
+    bit [7:0]  value;
+    bit [9:0]  code;
+    value = group[7:0];
+    if (group == {1'b1, K_COM}) begin
+      far_scrambler[k][l] = 16'hFFFF;
+    end else if (group != {1'b1, K_SKP}) begin
+      step = scramble(far_scrambler[k][l]);
+      far_scrambler[k][l] = step[23:8];
+      if (!group[8]) value = value ^ step[7:0];
+    end
+    code = encode(group[8], value, far_rd[k][l]);
+    far_rd[k][l] = rd_after(code, far_rd[k][l]);
+    return broken ? invalid_form(code) : code;
+  endfunction
+
+  // A broken code group keeps the disparity of the one it replaces. A cut
+  // lane's code groups are encoded and then not sent.
+  function automatic script_word_t script_encode(int k, script_word_t next);
+    if (!next.coded) return next;
+    for (int l = 0; l < 2; l++) begin
+      if (next.start) begin
+        far_rd[k][l] = 1'b0;
+        far_scrambler[k][l] = 16'hFFFF;
+      end
+      for (int g = 0; g < 2; g++) next.word[l][10 * g +: 10] = far_group(k, l, next.group[l][g], next.broken[g]);
+      if (next.cut[l]) next.word[l] = '0;
+    end
+    return next;
+  endfunction
+
   // Bit at which each receiving PHY's word starts in the line word (0 to
   // 19, -1 for the offset of rx_word_offset), and an offset that the lane
   // takes at its next idle word (-1 for none)
