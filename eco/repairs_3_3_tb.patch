--- a/tb/totana_pa_tb.sv
+++ b/tb/totana_pa_tb.sv
@@ -358,7 +358,8 @@
         if (name == "lane_cut") error_limit = 2000;
       end
       "burst_gap", "burst_short", "burst_last_word", "comma_offset", "realign_storm", "burst_next_word",
-      "burst_line_noise", "burst_missed", "burst_end_skew", "burst_skew_change", "cut_late_skew": begin
+      "burst_line_noise", "burst_missed", "burst_end_skew", "burst_skew_change", "cut_late_skew",
+      "return_lock_lost", "return_rx_reset", "return_cut_late", "cut_end_early": begin
         // Both lanes of a link on one wire length and phase, so that skew
         // and word boundaries are set by the test alone
         if (wires) begin
@@ -371,8 +372,17 @@
           // leaves a burst gap shorter than the skew
           if (name == "burst_gap") for (int n = 4; n < 8; n++) line_words[n] = 6;
         end
-        watchdog_ns = 150000.0;
+        case (name)
+          "return_lock_lost", "return_rx_reset", "cut_end_early": watchdog_ns = 250000.0;
+          "return_cut_late":                                      watchdog_ns = 500000.0;
+          default:                                                watchdog_ns = 150000.0;
+        endcase
         error_limit = 2000;
+        // Every return case runs to its end, so that a failing run names
+        // each miss
+        if (name == "return_lock_lost" || name == "return_rx_reset" || name == "return_cut_late" ||
+            name == "cut_end_early")
+          error_limit = 100000;
       end
       default: ;
     endcase
@@ -392,6 +402,7 @@
       "bursts": return '{"realign_storm", "burst_last_word", "comma_offset", "burst_short", "burst_gap"};
       "boundaries": return '{"burst_next_word", "burst_line_noise", "burst_missed", "burst_end_skew",
                                "burst_skew_change", "cut_late_skew"};
+      "returns": return '{"return_lock_lost", "return_rx_reset", "return_cut_late", "cut_end_early"};
       default:             return '{run};
     endcase
   endfunction
@@ -4097,6 +4108,7 @@
   int unsigned far_serial [LINKS];
   bit          far_lost [LINKS];
   int          far_cut [LINKS][2];
+  bit          far_zero [LINKS][2];
   int          far_broken [LINKS];
   int          far_skew [LINKS];
 
@@ -4127,6 +4139,14 @@
       next.burst[l] = 1'b0;
       next.lost_ok = 1'b1;
     end
+
+    // Zero code groups in the burst, invalid on that lane alone. A word
+    // that arrives this way carries ERR.
+    for (int l = 0; l < 2; l++) begin
+      if (!far_zero[k][l]) continue;
+      next.cut[l] = 1'b1;
+      next.symbol[l] = {1'b1, K_ERR, 8'h00};
+    end
     far_broken[k] = (far_broken[k] > 2) ? far_broken[k] - 2 : 0;
     script_q[k].push_back(next);
   endfunction
@@ -4988,6 +5008,464 @@
   endtask
 
   // ==========================================================================
+  // Return of a lane after a fault near a burst end
+  // ==========================================================================
+
+  localparam bit [9:0] E_CODE_ERROR = 10'h004;
+  localparam bit [9:0] E_LOCK_LOST  = 10'h010;
+
+  // Words sent before the fault that a loss of lock or a receive reset may
+  // drop on top of the skew: the lane pipelines and the receive buffers
+  localparam int DROP_WORDS = 20;
+  // Length of a receive reset, in line words
+  localparam int RESET_WORDS = 54;
+  // Longer than any cut, so that the script ends it
+  localparam int CUT_OPEN = 1000000;
+
+  localparam int RETURN_SKEWS [5]     = '{12, 23, 34, 45, 56};
+  localparam int RETURN_MARKERS [5]   = '{170, 203, 266, 311, 360};
+  localparam int RETURN_DISTANCES [6] = '{1, 3, 5, 7, 12, 30};
+  localparam int CUT_DISTANCES [5]    = '{1, 3, 5, 8, 12};
+  localparam int END_DISTANCES [6]    = '{23, 30, 45, 60, 88, 120};
+
+  typedef enum int {FAULT_CODE, FAULT_RESET, FAULT_CUT_BACK, FAULT_CUT_END} fault_t;
+
+  // Words after marker j: all delivered, all or none, or none
+  typedef enum int {AFTER_KEPT, AFTER_EITHER, AFTER_NONE} after_t;
+
+  // Outcome counts
+  int return_kept;
+  int return_dropped;
+  int return_cases;
+
+  // Every scripted word carries two symbols, so on a watched link a lone
+  // symbol is half of a torn word
+  bit pair_check [LINKS];
+
+  always @(negedge clk_core) begin
+    for (int k = 0; k < LINKS; k++)
+      if (checks_on && pair_check[k] && rx_valid[k] === 2'b01)
+        fail($sformatf("link%0d: symbol %05h alone on rx_data", k, rx_data[k][16:0]));
+  end
+
+  // Receiving PHY lane late behind sending link k made late by the given
+  // words, and its partner lane back on the run's own wire
+  task automatic return_skew(int k, int late, int skew);
+    int n;
+    for (int l = 0; l < 2; l++) begin
+      n = 2 * (k ^ 1) + l;
+      lane_gap_insert[n] = wire_words[n] + ((n == late) ? skew : 0) - line_words[n];
+    end
+    far_skew[k] = skew;
+    wait_core(8);
+  endtask
+
+  // Receive reset of PHY lane n from the arrival of the word that sending
+  // link k sends once the given script entries are left
+  task automatic return_reset(int k, int n, int entries);
+    int r;
+    r = n / 2;
+    while (script_q[k].size() > entries) wait_core(1);
+    wait_ns(line_words[n] * TX_PERIOD_NS);
+    @(negedge clk_rx[n]);
+    rst_rx_n[n] = 1'b0;
+    wait_core(40);
+    rx_closed_expected[r] = 1'b1;
+    wait_ns(RESET_WORDS * TX_PERIOD_NS - 40.0 * core_period_ns);
+    rst_rx_n[n] = 1'b1;
+    rx_closed_expected[r] = 1'b0;
+  endtask
+
+  function automatic bit word_taken(int q, int w, int s);
+    return (2 * w + s < fate_taken[q].size()) ? fate_taken[q][2 * w + s] : 1'b0;
+  endfunction
+
+  function automatic realtime word_sent_ns(int q, int w);
+    return (2 * w < fate_sent_ns[q].size()) ? fate_sent_ns[q][2 * w] : -1.0;
+  endfunction
+
+  // Data words of the watched case, in the order sent. The words before
+  // the fault are delivered, apart from the given loss just before it, and
+  // none from the first closed word to marker j. The words after marker j
+  // follow the outcome, and the next burst arrives whole. Both symbols of a
+  // word share their fate.
+  task automatic judge_return(int r, string name, int touched, int loss, int closed, int after, int next, int total,
+                              after_t outcome, output int kept);
+    int q;
+    int torn;
+    int torn_first;
+    int lost;
+    int lost_first;
+    int gap_first;
+    int late_first;
+    int kept_first;
+    int missing;
+    int missing_first;
+    int prefix;
+
+    q = LINKS + (r ^ 1);
+    torn = 0;
+    lost = 0;
+    missing = 0;
+    kept = 0;
+    prefix = -1;
+    gap_first = -1;
+    late_first = -1;
+    for (int w = 0; w < total; w++) begin
+      bit taken;
+      taken = word_taken(q, w, 0);
+      if (taken != word_taken(q, w, 1)) begin
+        if (torn == 0) torn_first = w;
+        torn++;
+      end
+      if (w < after) begin
+        if (!taken && w < touched - loss) begin
+          if (lost == 0) lost_first = w;
+          lost++;
+        end
+        if (!taken && prefix < 0) prefix = w;
+        if (taken && prefix >= 0 && w < closed && gap_first < 0) gap_first = w;
+        if (taken && w >= closed && late_first < 0) late_first = w;
+      end else if (w < next) begin
+        if (taken && kept == 0) kept_first = w;
+        kept += taken;
+      end else if (!taken) begin
+        if (missing == 0) missing_first = w;
+        missing++;
+      end
+    end
+
+    if (torn != 0)
+      fail($sformatf("link%0d, %s: %0d words delivered with one symbol, first word %0d sent at %0.1f ns", r, name,
+                     torn, torn_first, word_sent_ns(q, torn_first)));
+    if (lost != 0)
+      fail($sformatf("link%0d, %s: %0d words sent before the fault dropped, first word %0d sent at %0.1f ns", r, name,
+                     lost, lost_first, word_sent_ns(q, lost_first)));
+    if (gap_first >= 0)
+      fail($sformatf("link%0d, %s: word %0d sent at %0.1f ns delivered after word %0d was dropped", r, name, gap_first,
+                     word_sent_ns(q, gap_first), prefix));
+    if (late_first >= 0)
+      fail($sformatf("link%0d, %s: word %0d sent at %0.1f ns, between the fault and marker j, delivered", r, name,
+                     late_first, word_sent_ns(q, late_first)));
+    if (outcome == AFTER_KEPT && kept != next - after)
+      fail($sformatf("link%0d, %s: %0d of %0d words after marker j delivered, the first of them word %0d", r, name,
+                     kept, next - after, after));
+    if (outcome == AFTER_EITHER && kept != 0 && kept != next - after)
+      fail($sformatf("link%0d, %s: %0d of %0d words after marker j delivered, first word %0d", r, name, kept,
+                     next - after, kept_first));
+    if (outcome == AFTER_NONE && kept != 0)
+      fail($sformatf("link%0d, %s: %0d words after the cut delivered, first word %0d sent at %0.1f ns", r, name, kept,
+                     kept_first, word_sent_ns(q, kept_first)));
+    if (missing != 0)
+      fail($sformatf("link%0d, %s: %0d of %0d words of the next burst dropped, first its word %0d", r, name, missing,
+                     total - next, missing_first - next));
+  endtask
+
+  // One case on sending link k's line. A burst aligns at the given skew,
+  // with an alignment sequence every M words and a skip word every S. The
+  // fault starts on receiving PHY lane n the given words after the first
+  // alignment sequence. Marker j is the first marker that the lane then
+  // receives whole, and the burst ends the given words after it. A cut
+  // through the burst end starts the given words before the second
+  // alignment sequence, marker i, and the burst ends the given words after
+  // marker i. The wire of a cut is back the given words before the last
+  // alignment sequence, or before the burst end. The next burst follows
+  // after the given idle words.
+  task automatic return_case(fault_t fault, int k, int n, int late, int skew, int marker, int skip, int offset,
+                             int distance, int gap, int back = 25, int sequences = 3);
+    int        r;
+    int        l;
+    int        touched;
+    int        closed;
+    int        after;
+    int        next;
+    int        total;
+    int        loss;
+    int        entries;
+    int        kept;
+    bit        early;
+    bit        fill;
+    after_t    outcome;
+    bit [9:0]  must;
+    bit [9:0]  may;
+    bit [9:0]  seen;
+    bit [31:0] events;
+    string     name;
+
+    r = k ^ 1;
+    l = (n % 2) ^ int'(board_swap[r]);
+    early = n != late;
+    far_flush(k);
+    return_skew(k, late, skew);
+    far_marker[k] = marker;
+    far_skip[k] = skip;
+    case (fault)
+      FAULT_CODE:     name = "lock lost";
+      FAULT_RESET:    name = "receive reset";
+      FAULT_CUT_BACK: name = "cut";
+      default:        name = "cut through the burst end";
+    endcase
+    name = $sformatf("%s on lane %0d, %s by %0d words, M = %0d, S = %0d, fault at %0d, end %0d after marker %s, gap %0d",
+                     name, n, early ? "early" : "late", skew, marker, skip, offset, distance,
+                     (fault == FAULT_CUT_END) ? "i" : "j", gap);
+    if (fault == FAULT_CUT_BACK || fault == FAULT_CUT_END) name = {name, $sformatf(", back %0d", back)};
+    note($sformatf("link%0d: %s", r, name));
+    clear_events(r);
+    watch_start(r);
+    pair_check[r] = 1'b1;
+
+    // First burst
+    far_lost[k] = 1'b1;
+    far_idle(k, 40);
+    far_start(k);
+    entries = 0;
+    case (fault)
+      FAULT_CODE: begin
+        touched = marker + offset;
+        closed = touched + 5;
+        after = 2 * marker;
+        far_data(k, touched);
+        far_zero[k][l] = 1'b1;
+        far_data(k, 5);
+        far_zero[k][l] = 1'b0;
+        far_data(k, after - closed);
+      end
+      FAULT_RESET: begin
+        // The reset's start is placed to within a word
+        touched = marker + offset - 2;
+        closed = marker + offset + 2;
+        after = 2 * marker;
+        far_data(k, marker + offset);
+        entries = script_q[k].size();
+        far_data(k, after - marker - offset);
+      end
+      FAULT_CUT_BACK: begin
+        touched = marker + offset;
+        closed = touched;
+        after = sequences * marker;
+        far_data(k, touched);
+        far_cut[k][l] = CUT_OPEN;
+        far_data(k, after - back - touched);
+        far_cut[k][l] = 0;
+        far_data(k, back);
+      end
+      default: begin
+        touched = 2 * marker - offset;
+        closed = touched;
+        after = 2 * marker + distance;
+        far_data(k, touched);
+        far_cut[k][l] = CUT_OPEN;
+        far_data(k, offset + distance - back);
+        far_cut[k][l] = 0;
+        far_data(k, back);
+      end
+    endcase
+    if (fault != FAULT_CUT_END) far_data(k, distance);
+    next = (fault == FAULT_CUT_END) ? after : after + distance;
+
+    // Next burst
+    far_lost[k] = 1'b0;
+    far_idle(k, gap);
+    far_start(k);
+    far_data(k, 60);
+    far_filler(k, 2);
+    total = next + 60;
+    if (fault == FAULT_RESET) return_reset(k, n, script_q[k].size() - entries);
+    far_flush(k);
+
+    // Outcome and events
+    link_events(r, events);
+    seen = events[9:0];
+    fill = !early && skew > FILL_WORDS && (fault == FAULT_CUT_BACK || fault == FAULT_CUT_END);
+    loss = (fault == FAULT_CODE || fault == FAULT_RESET || (fill && seen[EV_OVERFLOW])) ? skew + DROP_WORDS : 1;
+    case (fault)
+      FAULT_CODE, FAULT_RESET: outcome = (early && distance >= 6) ? AFTER_KEPT : AFTER_EITHER;
+      FAULT_CUT_BACK:          outcome = AFTER_EITHER;
+      default:                 outcome = AFTER_NONE;
+    endcase
+    judge_return(r, name, touched, loss, closed, after, next, total, outcome, kept);
+    if (outcome != AFTER_NONE) begin
+      if (kept != 0) return_kept++;
+      else return_dropped++;
+    end
+    return_cases++;
+    case (fault)
+      FAULT_CODE: begin
+        must = E_REALIGN | E_LOCK_LOST | E_CODE_ERROR;
+        may = '0;
+      end
+      FAULT_RESET: begin
+        must = E_REALIGN;
+        may = '0;
+      end
+      FAULT_CUT_BACK: begin
+        // Dropped words after marker j mean alignment on a later marker,
+        // which may come with marker_error
+        must = E_REALIGN;
+        may = (kept == 0 ? E_MARKER : '0) | (fill ? E_OVERFLOW : '0);
+      end
+      default: begin
+        must = '0;
+        may = E_REALIGN | (fill ? E_OVERFLOW : '0);
+      end
+    endcase
+    note($sformatf("link%0d: %0d of %0d words after marker %s delivered, events %03h", r, kept, next - after,
+                   (fault == FAULT_CUT_END) ? "i" : "j", seen));
+    if ((seen & must) != must)
+      fail($sformatf("link%0d, %s: events %03h miss %03h", r, name, seen, must & ~seen));
+    if ((seen & ~(must | may)) != 0)
+      fail($sformatf("link%0d, %s: events %03h not expected", r, name, seen & ~(must | may)));
+    clear_events(r);
+    pair_check[r] = 1'b0;
+    watch_stop(r);
+  endtask
+
+  // Loss of lock or receive reset of PHY lane n, early and late, over the
+  // skews and the distances from marker j to the burst end
+  task automatic return_sweep(fault_t fault, int r, int n);
+    int count;
+    int distance;
+    int gap;
+    count = 0;
+    for (int late = 1; late >= 0; late--) begin
+      foreach (RETURN_SKEWS[s]) begin
+        foreach (RETURN_DISTANCES[d]) begin
+          distance = RETURN_DISTANCES[d];
+          gap = (fault == FAULT_RESET) ? ((d % 2) ? 12 : 100) : 3 + 4 * (count % 3);
+          return_case(fault, r ^ 1, n, late ? n : n ^ 1, RETURN_SKEWS[s], RETURN_MARKERS[(s + d + late) % 5], 0,
+                      20 + (count * 23) % 60, distance, gap);
+          count++;
+        end
+      end
+    end
+  endtask
+
+  // Cut of PHY lane n, early and late, back before the third alignment
+  // sequence, over the skews, the distances and a short and a long gap
+  task automatic cut_back_sweep(int r, int n);
+    int count;
+    int backs [3];
+    backs = '{25, 8, 40};
+    count = 0;
+    for (int late = 1; late >= 0; late--) begin
+      foreach (RETURN_SKEWS[s]) begin
+        foreach (CUT_DISTANCES[d]) begin
+          for (int gap = 0; gap < 2; gap++) begin
+            return_case(FAULT_CUT_BACK, r ^ 1, n, late ? n : n ^ 1, RETURN_SKEWS[s],
+                        RETURN_MARKERS[(s + d + late + gap) % 5], 0, 30 + (count * 17) % 60, CUT_DISTANCES[d],
+                        gap ? 78 : 5, backs[count % 3]);
+            count++;
+          end
+        end
+      end
+    end
+  endtask
+
+  // Cut of PHY lane n, early and late, through the burst end, over the
+  // skews and the distances from marker i to the burst end
+  task automatic cut_end_sweep(int r, int n);
+    int count;
+    int starts [4];
+    int backs [3];
+    int gaps [3];
+    int back;
+    starts = '{9, 3, 20, 40};
+    backs = '{22, 5, 12};
+    gaps = '{7, 3, 40};
+    count = 0;
+    for (int late = 1; late >= 0; late--) begin
+      foreach (RETURN_SKEWS[s]) begin
+        foreach (END_DISTANCES[d]) begin
+          back = backs[count % 3];
+          if (back >= END_DISTANCES[d]) back = END_DISTANCES[d] - 1;
+          return_case(FAULT_CUT_END, r ^ 1, n, late ? n : n ^ 1, RETURN_SKEWS[s], RETURN_MARKERS[(s + d + late) % 5],
+                      (count % 4 == 1) ? 272 : 0, starts[count % 4], END_DISTANCES[d], gaps[count % 3], back);
+          count++;
+        end
+      end
+    end
+  endtask
+
+  // Scripted lines with the given links' lanes swapped
+  task automatic return_start(bit [LINKS-1:0] swap);
+    for (int k = 0; k < LINKS; k++) begin
+      swap_field[k] = swap[k];
+      board_swap[k] = swap[k];
+      far_zero[k][0] = 1'b0;
+      far_zero[k][1] = 1'b0;
+      pair_check[k] = 1'b0;
+    end
+    return_kept = 0;
+    return_dropped = 0;
+    return_cases = 0;
+    far_startup(4'b1111, 0, 0);
+  endtask
+
+  task automatic return_end();
+    note($sformatf("%0d cases", return_cases));
+    if (return_kept + return_dropped != 0)
+      note($sformatf("words after marker j delivered in %0d cases and dropped in %0d", return_kept, return_dropped));
+    drain();
+    final_events('0);
+  endtask
+
+  task automatic test_return_lock_lost();
+    return_start(4'b0110);
+    fork
+      return_sweep(FAULT_CODE, 0, 0);
+      return_sweep(FAULT_CODE, 1, 3);
+      return_sweep(FAULT_CODE, 2, 4);
+      begin
+        return_sweep(FAULT_CODE, 3, 7);
+        return_case(FAULT_CODE, 2, 6, 7, 41, 266, 0, 76, 7, 3);
+      end
+    join
+    return_end();
+  endtask
+
+  task automatic test_return_rx_reset();
+    return_start(4'b0110);
+    fork
+      begin
+        return_sweep(FAULT_RESET, 0, 1);
+        return_case(FAULT_RESET, 1, 1, 0, 44, 360, 0, 70, 40, 100);
+      end
+      return_sweep(FAULT_RESET, 1, 2);
+      return_sweep(FAULT_RESET, 2, 5);
+      return_sweep(FAULT_RESET, 3, 6);
+    join
+    return_end();
+  endtask
+
+  task automatic test_return_cut_late();
+    return_start(4'b0110);
+    fork
+      cut_back_sweep(0, 0);
+      cut_back_sweep(1, 3);
+      begin
+        cut_back_sweep(2, 5);
+        return_case(FAULT_CUT_BACK, 3, 5, 5, 33, 359, 0, 190, 4, 78, 25, 4);
+      end
+      cut_back_sweep(3, 6);
+    join
+    return_end();
+  endtask
+
+  task automatic test_cut_end_early();
+    return_start(4'b1001);
+    fork
+      cut_end_sweep(0, 1);
+      cut_end_sweep(1, 2);
+      cut_end_sweep(2, 5);
+      begin
+        cut_end_sweep(3, 6);
+        return_case(FAULT_CUT_END, 2, 7, 6, 52, 173, 272, 9, 88, 7, 22);
+      end
+    join
+    return_end();
+  endtask
+
+  // ==========================================================================
   // Realignment across an alignment sequence
   // ==========================================================================
 
@@ -6255,6 +6733,10 @@
       "burst_end_skew":   test_burst_end_skew();
       "burst_skew_change": test_burst_skew_change();
       "cut_late_skew":    test_cut_late_skew();
+      "return_lock_lost": test_return_lock_lost();
+      "return_rx_reset":  test_return_rx_reset();
+      "return_cut_late":  test_return_cut_late();
+      "cut_end_early":    test_cut_end_early();
       "realign_storm":    test_realign_storm();
       default:        fail($sformatf("no test named %s", name));
     endcase
