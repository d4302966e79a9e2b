--- a/tb/btrx_tb.sv
+++ b/tb/btrx_tb.sv
@@ -3049,6 +3049,212 @@
   endtask
 
   // ===========================================================================
+  // Test: refused hop channels
+  // ===========================================================================
+
+  int legal_ch [$] = '{43, 5, 60, 21, 30};
+
+  // a strobe for a channel above 78: no slot, no landing, counted with the drops
+  task automatic refuse(input longint j, input int ch);
+    hop_at(j, ch);
+    hs_drops++;
+    if (verbose)
+      note($sformatf("strobe at clk_bt edge %0d (%0d ps) channel %0d: refused", j, bt_time(j), ch));
+  endtask
+
+  // landing and hop status once every strobe up to clk_bt edge j_last could have landed
+  task automatic check_settled(input string check, input longint j_last);
+    longint t;
+    t = bt_time(j_last) + 2 * BT_P + 8 * D4_P;
+    if (t < adc_time(k0 + land_last) + 2 * D4_P)
+      t = adc_time(k0 + land_last) + 2 * D4_P;
+    wait_until(t);
+    rd_expect(check, A_LAND_STAMP, 32'(land_last));
+    check_hop_status(check);
+  endtask
+
+  // A refused and a legal strobe on successive edges around the end of a reset. The clk_bt side
+  // sees the end at one edge, so the refused strobe may be counted only if the legal one after it
+  // is taken, and must be counted if the legal one before it was taken.
+  task automatic reset_pair(input string check, input longint j, input int m, input bit refused_first,
+                            input int m_ignored, input int m_taken, input bit core);
+    axi_res_t res;
+    longint j_legal;
+    longint k;
+    int ch;
+    bit taken;
+    bit counted;
+    ch = legal_ch[(m + 20) % legal_ch.size()];
+    j_legal = refused_first ? j + 1 : j;
+    hop_at(j, refused_first ? (m % 2 == 0 ? 79 : 127) : ch);
+    hop_at(j + 1, refused_first ? ch : (m % 2 == 0 ? 127 : 79));
+    wait_until(bt_time(j + 1) + 1000);
+    if (core)
+      wait_core_ready("reset.core_ready", 1'b1);
+    wait_until(bt_time(j + 1) + 2 * BT_P + 8 * D4_P);
+    axi_read(A_HOP_STATUS, res);
+    taken   = res.data[15:8] != 8'(hs_count);
+    counted = res.data[23:16] != 8'(hs_drops);
+    if (verbose)
+      note($sformatf("%s edges %0d and %0d, %s first: taken %0d, counted %0d", check, m, m + 1,
+                     refused_first ? "refused" : "legal", taken, counted));
+    if (m + 1 <= m_ignored)
+      expect_true(check, !taken && !counted, $sformatf("edges %0d and %0d in reset: taken %0d, counted %0d",
+                                                       m, m + 1, taken, counted));
+    else if (m >= m_taken)
+      expect_true(check, taken && counted, $sformatf("edges %0d and %0d after reset: taken %0d, counted %0d",
+                                                     m, m + 1, taken, counted));
+    else if (refused_first)
+      expect_true(check, taken || !counted, $sformatf("refused strobe at edge %0d counted, legal one at %0d ignored",
+                                                      m, m + 1));
+    else
+      expect_true(check, counted || !taken, $sformatf("legal strobe at edge %0d taken, refused one at %0d ignored",
+                                                      m, m + 1));
+    if (taken) begin
+      k = strobe_model(j_legal);
+      hs_count++;
+      hs_channel = ch;
+      hs_loaded  = 1'b1;
+      land_last  = k - k0;
+    end
+    if (counted)
+      hs_drops++;
+    check_settled(check, j + 1);
+  endtask
+
+  task automatic test_refused_hops();
+    longint j;
+    longint j_rel;
+    longint t;
+    longint s1;
+    longint s2;
+    longint s3;
+    int ch;
+    int first_ch [3] = '{78, 79, 127};
+    need('{"refused.alone", "refused.channel_78", "refused.every_channel", "refused.before_legal",
+           "refused.after_legal", "refused.between_legal", "refused.both_pending", "refused.bt_reset",
+           "refused.adc_reset", "refused.bt_reset_end", "refused.adc_reset_end", "refused.idle"});
+
+    adc_mode = ADC_RANDOM;
+    watchdog_ps = 150_000_000;
+    standard_start();
+    foreach (own_ch[i])
+      tbl_write("refused.setup", 0, own_ch[i], tuning_word(own_ch[i], STEP_NOMINAL));
+
+    // lone strobes over the clk_d4 phase
+    for (int p = 0; p < 8; p++) begin
+      j = j_phase(bt_next(now()) + 70, p, 8);
+      strobe(j, 78, s1);
+      check_settled("refused.channel_78", j);
+      j = j_phase(bt_next(now()) + 70, (p + 3) % 8, 8);
+      refuse(j, p % 2 == 0 ? 79 : 127);
+      check_settled("refused.alone", j);
+    end
+
+    // every channel above 78 on successive edges, then a legal one
+    j = j_phase(bt_next(now()) + 70, 3, 8);
+    for (int c = 79; c <= 127; c++)
+      refuse(j + c - 79, c);
+    strobe(j + 49, legal_ch[0], s1);
+    check_settled("refused.every_channel", j + 49);
+
+    // refused and legal strobes on successive edges
+    for (int b = 0; b < 8; b++) begin
+      ch = legal_ch[b % legal_ch.size()];
+      j = j_phase(bt_next(now()) + 70, b, 8);
+      refuse(j, b % 2 == 0 ? 127 : 79);
+      strobe(j + 1, ch, s1);
+      check_settled("refused.before_legal", j + 1);
+
+      j = j_phase(bt_next(now()) + 70, b, 8);
+      strobe(j, ch, s1);
+      refuse(j + 1, b % 2 == 0 ? 79 : 127);
+      check_settled("refused.after_legal", j + 1);
+
+      // the strobe after the refused one must take the second slot
+      j = j_phase(bt_next(now()) + 70, b, 8);
+      strobe(j, ch, s1);
+      refuse(j + 1, 127);
+      strobe(j + 2, 78, s2);
+      if (s1 < 0 || s2 < 0)
+        fail("refused.between_legal", "bench: a legal strobe beside the refused one was dropped by the rule");
+      check_settled("refused.between_legal", j + 2);
+    end
+
+    // both slots pending: refused and busy strobes, each counted once
+    for (int b = 0; b < 8; b++) begin
+      j = j_phase(bt_next(now()) + 70, b, 8);
+      strobe(j, legal_ch[b % legal_ch.size()], s1);
+      strobe(j + 1, 78, s2);
+      if (b % 2 == 0) begin
+        refuse(j + 2, 79);
+        strobe(j + 3, legal_ch[(b + 1) % legal_ch.size()], s3);
+      end else begin
+        strobe(j + 2, legal_ch[(b + 1) % legal_ch.size()], s3);
+        refuse(j + 3, 127);
+        if (s3 >= 0)
+          fail("refused.both_pending", "bench: the third strobe is not dropped by the rule");
+      end
+      check_settled("refused.both_pending", j + 3);
+    end
+
+    // rst_bt_n: a refused strobe at its first edge is counted (interface specification, section 3),
+    // and strobes at every edge from its third on are ignored
+    foreach (first_ch[n]) begin
+      t = offedge(now() + 20000);
+      j_rel = bt_next(t + BT_MIN);
+      refuse(bt_next(t), n == 1 ? 127 : 79);
+      // rst_bt_n is stretched 16 clk_bt cycles past its release (specification 3.4), so a strobe
+      // at the first edge after the release is still in reset and is neither taken nor counted.
+      for (j = bt_next(t) + 2; j < j_rel + 16; j++)
+        hop_at(j, j == j_rel ? first_ch[n] : 79 + int'(j % 49));
+      pulse(R_BT, t, t + BT_MIN);
+      wait_until(t + BT_MIN + 1000);
+      refuse(j_rel + 20, 127);
+      refuse(j_rel + 21, 79);
+      strobe(j_rel + 22, legal_ch[n], s1);
+      check_settled("refused.bt_reset", j_rel + 22);
+    end
+
+    // refused and legal strobes around the end of rst_bt_n, edges counted from its release
+    for (int m = 15; m <= 21; m++) begin
+      for (int order = 0; order < 2; order++) begin
+        t = offedge(now() + 20000 + longint'(m) * 311);
+        pulse(R_BT, t, t + BT_MIN);
+        reset_pair("refused.bt_reset_end", bt_next(t + BT_MIN) + longint'(m) - 1, m, order == 0, 16, 21,
+                   1'b0);
+      end
+    end
+
+    // the same around the end of rst_adc_n, edges counted from the first clk_bt edge after E76
+    for (int m = -5; m <= 4; m++) begin
+      for (int order = 0; order < 2; order++) begin
+        t = offedge(now() + 20000 + longint'(m + 5) * 311);
+        pulse(R_ADC, t, t + ADC_MIN);
+        reset_pair("refused.adc_reset_end", bt_next(adc_time(adc_next(t + ADC_MIN) + 75)) + longint'(m), m,
+                   order == 0, -4, 4, 1'b1);
+      end
+    end
+
+    // refused strobes through rst_adc_n, counted again from the fourth edge after E76
+    t = offedge(now() + 20000);
+    j_rel = bt_next(adc_time(adc_next(t + ADC_MIN) + 75));
+    for (j = bt_next(t); j <= j_rel - 4; j++)
+      hop_at(j, 79 + int'(j % 49));
+    pulse(R_ADC, t, t + ADC_MIN);
+    wait_until(t + ADC_MIN + 1000);
+    refuse(j_rel + 4, 127);
+    refuse(j_rel + 5, 79);
+    strobe(j_rel + 6, 78, s1);
+    wait_core_ready("reset.core_ready", 1'b1);
+    check_settled("refused.adc_reset", j_rel + 6);
+
+    // nothing lands later
+    wait_until(now() + 2000000);
+    check_settled("refused.idle", bt_next(now()));
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -3100,6 +3306,12 @@
   end
 
   initial begin
+    wait (test_id == 8);
+    test_refused_hops();
+    test_done = 1'b1;
+  end
+
+  initial begin
     int seed;
     string name;
     if (!$value$plusargs("test=%s", test_name))
@@ -3120,6 +3332,7 @@
       "reset_sweep_axi": test_id = 5;
       "reset_sweep_hop": test_id = 6;
       "reset_all":       test_id = 7;
+      "refused_hops":    test_id = 8;
       default:           fail("bench", {"unknown test ", test_name});
     endcase
     if (test_id > 0)
