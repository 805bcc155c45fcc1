diff --git a/tb/totana_pa_tb.sv b/tb/totana_pa_tb.sv
index d79f571..85b9b76 100644
--- a/tb/totana_pa_tb.sv
+++ b/tb/totana_pa_tb.sv
@@ -294,6 +294,7 @@ module totana_pa_tb;
     for (int q = 0; q < 2 * LINKS; q++) begin
       drop_ok[q] = 1'b0;
       dropped[q] = 0;
+      mix_ok[q] = 1'b0;
     end
     for (int n = 0; n < LANES; n++) begin
       lane_gap_insert[n] = 0;
@@ -357,7 +358,7 @@ module totana_pa_tb;
         if (name == "lane_cut") error_limit = 2000;
       end
       "burst_gap", "burst_short", "burst_last_word", "comma_offset", "realign_storm", "burst_next_word",
-      "burst_line_noise", "burst_missed", "burst_end_skew": begin
+      "burst_line_noise", "burst_missed", "burst_end_skew", "burst_skew_change", "cut_late_skew": begin
         // Both lanes of a link on one wire length and phase, so that skew
         // and word boundaries are set by the test alone
         if (wires) begin
@@ -389,7 +390,8 @@ module totana_pa_tb;
                          "reset_ports", "reset_core_events", "reset_core_burst", "lane_cfg_change", "pacp_cut",
                          "pacp_position"};
       "bursts": return '{"realign_storm", "burst_last_word", "comma_offset", "burst_short", "burst_gap"};
-      "boundaries": return '{"burst_next_word", "burst_line_noise", "burst_missed", "burst_end_skew"};
+      "boundaries": return '{"burst_next_word", "burst_line_noise", "burst_missed", "burst_end_skew",
+                               "burst_skew_change", "cut_late_skew"};
       default:             return '{run};
     endcase
   endfunction
@@ -3281,7 +3283,10 @@ module totana_pa_tb;
     if (rules.quiet && (resume == j || !rules.lag_ok) && (seen & (E_REALIGN | E_MARKER | E_OVERFLOW) & ~extra) != 0)
       broken = {broken, "; the cut must drop words without an event"};
     if (rules.realign && !seen[EV_REALIGN]) broken = {broken, "; realign missing"};
-    if (rules.mismatch && !seen[EV_MARKER]) broken = {broken, "; marker_error of the marker mismatch missing"};
+    // An overflow that drops both lanes before the cut lane's marker meets
+    // a data word ends the alignment first, and no mismatch follows
+    if (rules.mismatch && !seen[EV_MARKER] && !(rules.fill && seen[EV_OVERFLOW]))
+      broken = {broken, "; marker_error of the marker mismatch missing"};
     if (seen[EV_MARKER] && !rules.mismatch && !rules.mismatch_may && resume == j)
       broken = {broken, "; marker_error without a marker mismatch or a later marker"};
     if ((seen[EV_MARKER] || seen[EV_OVERFLOW]) && !seen[EV_REALIGN])
@@ -4697,18 +4702,36 @@ module totana_pa_tb;
     final_events('0);
   endtask
 
+  // Hold time of a first word whose lane has lost lock, 124 cycles, in
+  // words at 1.93 cycles a word, and the words either side of it in which
+  // the outcome is left open
+  localparam int HOLD_WORDS  = 64;
+  localparam int HOLD_MARGIN = 4;
+
   // A burst that both lanes receive, then a short burst that the odd lane
   // misses, its burst flag low from before the sync pattern to the end,
   // and the next burst on both lanes after the given idle words, with the
-  // odd lane late by the given skew. The short burst may be dropped; the
-  // bursts around it must arrive whole, with no mismatched word and no
-  // event.
+  // odd lane late by the given skew. The burst before arrives whole. The
+  // even lane holds the short burst's first word until the odd lane's next
+  // first word comes, for at most the hold time. Where that word comes well
+  // after it, the short burst is dropped and the next burst arrives whole,
+  // with no event. Otherwise the short burst may pair with the next burst,
+  // whose words may then be lost, with marker_error and realign; a later
+  // burst must then arrive whole with no event.
   task automatic missed_case(int k, int skew, int words, int gap);
-    int r;
+    int        r;
+    int        q;
+    int        arrival;
+    bit        pair_ok;
+    bit [31:0] events;
     r = k ^ 1;
-    far_catch_up(k);
-    note($sformatf("link%0d: lane %0d late by %0d words misses a burst of %0d words, next burst after %0d idle words",
-                   r, 2 * r + 1, skew, words, gap));
+    q = LINKS + k;
+    arrival = words + gap + 9 + skew;
+    pair_ok = arrival <= HOLD_WORDS + HOLD_MARGIN;
+    far_flush(k);
+    note($sformatf("link%0d: lane %0d late by %0d words misses a burst of %0d words, next burst after %0d idle words, next first word %0d words after the held one, %s",
+                   r, 2 * r + 1, skew, words, gap, arrival,
+                   (arrival < HOLD_WORDS - HOLD_MARGIN) ? "may pair" : pair_ok ? "open" : "dropped"));
     far_idle(k, 40);
     far_start(k);
     far_data(k, 40);
@@ -4717,25 +4740,44 @@ module totana_pa_tb;
     far_cut[k][1] = 9 + words;
     far_start(k);
     far_data(k, words);
-    far_lost[k] = 1'b0;
+    far_lost[k] = pair_ok;
     far_idle(k, gap);
     far_start(k);
     far_data(k, 60);
     far_filler(k, 2);
+    far_lost[k] = 1'b0;
+    mix_ok[q] = pair_ok;
+    mix_taken[q] = 0;
+    far_flush(k);
+    mix_ok[q] = 1'b0;
+    if (!pair_ok) begin
+      check_events(r, '0, '0);
+      clear_events(r);
+      return;
+    end
+
+    // Aligned again on a later burst
+    link_events(r, events);
+    note($sformatf("link%0d: %0d symbols of the short burst or the next burst taken out of order, events %03h", r,
+                   mix_taken[q], events[9:0]));
+    check_events(r, '0, E_REALIGN | E_MARKER);
+    clear_events(r);
+    far_idle(k, 40);
+    far_start(k);
+    far_data(k, 60);
+    far_filler(k, 2);
+    far_flush(k);
+    check_events(r, '0, '0);
+    clear_events(r);
   endtask
 
   task automatic missed_sweep(int k, int skew);
-    int r;
-    r = k ^ 1;
     far_flush(k);
-    far_set_skew(k, 2 * r + 1, skew);
+    far_set_skew(k, 2 * (k ^ 1) + 1, skew);
     missed_case(k, skew, 11, 7);
     missed_case(k, skew, 8, 2);
     missed_case(k, skew, 40, 12);
     missed_case(k, skew, 20, 4);
-    far_flush(k);
-    check_events(r, '0, '0);
-    clear_events(r);
   endtask
 
   task automatic test_burst_missed();
@@ -4794,6 +4836,157 @@ module totana_pa_tb;
     final_events('0);
   endtask
 
+  // ==========================================================================
+  // Skew changes between bursts
+  // ==========================================================================
+
+  // A burst of 120 words at the first skew, the line idle, then a short
+  // burst at the second skew that ends directly after its data words, and
+  // the next burst after the given idle words, with the given lane of the
+  // receiving link late. The bursts around arrive whole and in order, the
+  // short burst whole or dropped, no word pairs two bursts, and no event.
+  task automatic skew_change_case(int k, int late, int first_skew, int second_skew, int words, int gap);
+    int r;
+    r = k ^ 1;
+    far_flush(k);
+    far_set_skew(k, late, first_skew);
+    note($sformatf("link%0d: lane %0d late by %0d words, then by %0d words for a burst of %0d words, next after %0d idle words",
+                   r, late, first_skew, second_skew, words, gap));
+    far_idle(k, 40);
+    far_start(k);
+    far_data(k, 120);
+    far_filler(k, 2);
+    far_idle(k, 60);
+
+    // New skew once the burst has left the far end
+    while (script_q[k].size() > 50) wait_core(1);
+    far_set_skew(k, late, second_skew);
+    far_start(k);
+    far_lost[k] = 1'b1;
+    far_data(k, words);
+    far_lost[k] = 1'b0;
+    far_idle(k, gap);
+    far_start(k);
+    far_data(k, 60);
+    far_filler(k, 2);
+    far_flush(k);
+    check_events(r, '0, '0);
+    clear_events(r);
+  endtask
+
+  // The second skew brings the late lane's first word of the short burst
+  // the given words after the early lane's first word of the next burst,
+  // plus the first skew
+  task automatic skew_change_at(int k, int late, int first_skew, int words, int gap, int offset);
+    skew_change_case(k, late, first_skew, first_skew + words + gap + 9 + offset, words, gap);
+  endtask
+
+  task automatic test_burst_skew_change();
+    far_startup(4'b1111, 0, 0);
+    for (int k = 0; k < LINKS; k++) far_marker[k] = 150;
+    fork
+      begin
+        skew_change_case(0, 3, 3, 30, 15, 7);
+        skew_change_at(0, 3, 8, 16, 6, 0);
+        skew_change_at(0, 3, 0, 8, 2, 1);
+        skew_change_at(0, 3, 5, 12, 4, 2);
+        skew_change_at(0, 3, 2, 14, 3, -1);
+      end
+      begin
+        skew_change_at(1, 0, 4, 9, 5, 0);
+        skew_change_at(1, 0, 7, 15, 2, 1);
+        skew_change_at(1, 0, 1, 11, 6, 3);
+        skew_change_at(1, 0, 3, 16, 4, -1);
+      end
+      begin
+        skew_change_at(2, 7, 0, 13, 3, 1);
+        skew_change_at(2, 7, 6, 8, 4, 2);
+        skew_change_at(2, 7, 8, 12, 2, 0);
+        skew_change_at(2, 7, 2, 10, 6, -1);
+      end
+      begin
+        skew_change_at(3, 4, 5, 16, 5, 1);
+        skew_change_at(3, 4, 1, 8, 6, 0);
+        skew_change_at(3, 4, 8, 14, 4, 3);
+        skew_change_at(3, 4, 3, 12, 3, 2);
+      end
+    join
+    drain();
+    final_events('0);
+  endtask
+
+  // ==========================================================================
+  // Short cuts of the late lane at a large skew
+  // ==========================================================================
+
+  int late_skew [LINKS];
+
+  // Even PHY lane of each link late by its words of late_skew, with the
+  // links started again at the given skip and marker intervals where they
+  // change, and traffic at line rate
+  task automatic late_skew_start(int skip, int marker);
+    for (int k = 0; k < LINKS; k++) begin
+      lane_gap_insert[2 * k] = wire_words[2 * k] + late_skew[k] - line_words[2 * k];
+      lane_gap_insert[2 * k + 1] = wire_words[2 * k + 1] - line_words[2 * k + 1];
+    end
+    if (skip_interval == 0 && marker_interval == 0) startup_orders('0, skip, marker);
+    else reorder_links('0, 1'b1, skip, marker);
+    for (int k = 0; k < LINKS; k++) begin
+      note($sformatf("link%0d: lane %0d %0.2f words late, S = %0d, M = %0d", k, 2 * k,
+                     (line_delay_ns[2 * k] - line_delay_ns[2 * k + 1]) / TX_PERIOD_NS, skip, marker));
+      tx_mode[k] = TX_FULL;
+    end
+    wait_ns(600.0);
+  endtask
+
+  // The late lane of every link cut at once, each for its words from its
+  // data index of the marker interval
+  task automatic late_cut_round(int index [LINKS], int words [LINKS]);
+    fork
+      cut_lane(0, index[0], words[0], $sformatf("%0d-word cut at %0d words of skew", words[0], late_skew[0]));
+      cut_lane(2, index[1], words[1], $sformatf("%0d-word cut at %0d words of skew", words[1], late_skew[1]));
+      cut_lane(4, index[2], words[2], $sformatf("%0d-word cut at %0d words of skew", words[2], late_skew[2]));
+      cut_lane(6, index[3], words[3], $sformatf("%0d-word cut at %0d words of skew", words[3], late_skew[3]));
+    join
+    wait_ns(150.0);
+  endtask
+
+  task automatic test_cut_late_skew();
+    status_reads = 0;
+    status_judged = 0;
+    next_count = 0;
+    second_count = 0;
+    longest_ns = 0.0;
+    quiet_count = 0;
+    realign_count = 0;
+    mismatch_count = 0;
+    open_count = 0;
+
+    // Cuts that end a few words before an alignment sequence let the cut
+    // lane lock as the running lane's buffer overflows, which can drop both
+    // lanes before the cut lane's marker meets a data word
+    late_skew = '{51, 50, 52, 53};
+    late_skew_start(0, 162);
+    late_cut_round('{150, 152, 150, 155}, '{6, 4, 10, 6});
+    late_cut_round('{152, 40, 154, 100}, '{2, 12, 6, 12});
+    late_cut_round('{70, 130, 10, 155}, '{8, 10, 2, 4});
+    late_cut_round('{60, 90, 120, 155}, '{4, 6, 8, 2});
+    // The cut's end swept across the next alignment sequence, so that every
+    // link's cut lane locks again as its running lane's buffer overflows,
+    // wherever the wire phases put that point
+    for (int index = 148; index <= 156; index++) late_cut_round('{index, index, index, index}, '{4, 4, 4, 4});
+    late_skew = '{55, 52, 56, 54};
+    late_skew_start(140, 293);
+    late_cut_round('{284, 282, 200, 150}, '{4, 4, 8, 12});
+    late_cut_round('{286, 280, 50, 270}, '{8, 8, 2, 6});
+    late_cut_round('{288, 100, 240, 200}, '{4, 10, 4, 10});
+    note($sformatf("cuts: %0d without an event, %0d with realign, %0d with a marker mismatch, %0d open", quiet_count,
+                   realign_count, mismatch_count, open_count));
+    note($sformatf("cuts aligned on marker j + 1: %0d, on marker j + 2: %0d", next_count, second_count));
+    drain();
+    final_events('0);
+  endtask
+
   // ==========================================================================
   // Realignment across an alignment sequence
   // ==========================================================================
@@ -6060,6 +6253,8 @@ module totana_pa_tb;
       "burst_line_noise": test_burst_line_noise();
       "burst_missed":     test_burst_missed();
       "burst_end_skew":   test_burst_end_skew();
+      "burst_skew_change": test_burst_skew_change();
+      "cut_late_skew":    test_cut_late_skew();
       "realign_storm":    test_realign_storm();
       default:        fail($sformatf("no test named %s", name));
     endcase
diff --git a/tb/totana_pa_tb_pkg.sv b/tb/totana_pa_tb_pkg.sv
index 448a55d..9f1e56d 100644
--- a/tb/totana_pa_tb_pkg.sv
+++ b/tb/totana_pa_tb_pkg.sv
@@ -480,6 +480,12 @@ package totana_pa_tb_pkg;
   bit              drop_ok [2 * LINKS];
   int              dropped [2 * LINKS];
 
+  // Window in which words of two bursts may pair: a symbol that may be lost
+  // is taken out of order, and the first later symbol that may not be lost
+  // drops what is left of the window
+  bit              mix_ok [2 * LINKS];
+  int              mix_taken [2 * LINKS];
+
   // Fate of every symbol taken from a receive queue while it is watched:
   // transmit time, delivered or dropped, and when
   bit              fate_on [2 * LINKS];
@@ -558,6 +564,30 @@ package totana_pa_tb_pkg;
       end
     end
 
+    // Window of two bursts that may pair
+    if (mix_ok[q] && pending_q[q].size() == 0) begin
+      found = -1;
+      for (int i = 0; i < score_q[q].size(); i++) begin
+        if (entry_matches(score_q[q][i], symbol)) begin
+          found = i;
+          break;
+        end
+        if (!score_q[q][i][22]) break;
+      end
+      if (found > 0) begin
+        if (score_q[q][found][22]) begin
+          entry = score_q[q][found];
+          score_q[q].delete(found);
+          mix_taken[q]++;
+        end else begin
+          for (int j = 0; j < found; j++) fate(q, score_q[q].pop_front(), 1'b0);
+          entry = score_q[q].pop_front();
+        end
+        fate(q, entry, 1'b1);
+        return 1'b1;
+      end
+    end
+
     if (!drop_ok[q]) begin
       found = -1;
       for (int i = 0; i < score_q[q].size(); i++) begin
