--- a/tb/unit/retune_tb.sv
+++ b/tb/unit/retune_tb.sv
@@ -178,6 +178,28 @@
         end
     end
 
+    // hop capture toggles and tuning reads
+    integer   request_toggles = 0;
+    integer   drop_toggles    = 0;
+    integer   tune_reads      = 0;
+    reg [1:0] request_last    = 2'b00;
+    reg       drop_last       = 1'b0;
+
+    always @(negedge clk_bt) begin
+        request_toggles = request_toggles + (dut.slot_request[0] ^ request_last[0])
+                                          + (dut.slot_request[1] ^ request_last[1]);
+        drop_toggles    = drop_toggles + (dut.drop_toggle ^ drop_last);
+        request_last    = dut.slot_request;
+        drop_last       = dut.drop_toggle;
+    end
+
+    // tune_busy is combinational, so it is sampled at the clk_d4 edge that
+    // takes the read rather than at the falling edge.
+    always @(posedge clk_d4) begin
+        if (tune_busy)
+            tune_reads = tune_reads + 1;
+    end
+
     // strobes in consecutive clk_bt cycles, each recorded at the edge that
     // takes it
     reg [6:0] burst_channel [0:3];
@@ -329,6 +351,41 @@
         end
     endtask
 
+    // counts before a case with refused strobes
+    integer    requests_mark;
+    integer    reads_mark;
+    integer    drops_mark;
+    reg [7:0]  drop_count_mark;
+    reg [17:0] landing_mark;
+
+    task automatic mark;
+        begin
+            requests_mark   = request_toggles;
+            reads_mark      = tune_reads;
+            drops_mark      = drop_toggles;
+            drop_count_mark = hop_status[23:16];
+            landing_mark    = {hop_status[25:24], hop_status[15:0]};
+        end
+    endtask
+
+    // after the marked strobes: each taken one toggled a slot request and read
+    // the tuning word, each refused or dropped one changed the drop toggle once
+    task automatic check_counts(input integer taken, input integer refused);
+        begin
+            settle;
+            if (request_toggles != requests_mark + taken)
+                fail("slot request toggles differ from strobes taken");
+            if (tune_reads != reads_mark + taken)
+                fail("tuning reads differ from strobes taken");
+            if (drop_toggles != drops_mark + refused)
+                fail("drop toggle changes differ from strobes refused or dropped");
+            if (hop_status[23:16] != drop_count_mark + refused[7:0])
+                fail("HOP_STATUS drop count wrong after refused strobes");
+            if (land_count != take_count)
+                fail("landings and strobes taken differ");
+        end
+    endtask
+
     // -------------------------------------------------------------------------
     // Tests
     // -------------------------------------------------------------------------
@@ -414,6 +471,58 @@
                 fail("last landing channel wrong after back-to-back");
         end
 
+        // channels 79 and 127 refused with both slots free, and the next
+        // strobe taken into the next slot in turn
+        for (k = 0; k < 2; k = k + 1) begin
+            mark;
+            strobe(k == 0 ? 7'd79 : 7'd127, 1'b0);
+            check_counts(0, 1);
+            if ({hop_status[25:24], hop_status[15:0]} != landing_mark)
+                fail("refused strobe changed the last landing");
+            strobe(7'd78 - k[6:0], 1'b1);
+            check_counts(1, 1);
+            farrow_tag = land_tag;
+            if (hop_status[6:0] != 7'd78 - k[6:0])
+                fail("hop after a refused strobe did not land");
+        end
+
+        // a refused strobe between two taken ones, starting in either slot
+        for (k = 0; k < 4; k = k + 1) begin
+            if (k % 2 == 1) begin
+                strobe(7'd4 + k[6:0], 1'b1);
+                settle;
+                farrow_tag = land_tag;
+            end
+            mark;
+            burst_channel[0] = 7'd12 + k[6:0];
+            burst_channel[1] = 7'd79 + 7'd16 * k[6:0];
+            burst_channel[2] = 7'd24 + k[6:0];
+            burst_taken[0]   = 1'b1;
+            burst_taken[1]   = 1'b0;
+            burst_taken[2]   = 1'b1;
+            burst(3);
+            check_counts(2, 1);
+            farrow_tag = land_tag;
+            if (hop_status[6:0] != 7'd24 + k[6:0])
+                fail("last landing channel wrong after a refused strobe between two");
+        end
+
+        // a refused strobe with both slots pending is counted once
+        for (k = 0; k < 2; k = k + 1) begin
+            mark;
+            burst_channel[0] = 7'd33 + k[6:0];
+            burst_channel[1] = 7'd66 + k[6:0];
+            burst_channel[2] = k == 0 ? 7'd79 : 7'd127;
+            burst_taken[0]   = 1'b1;
+            burst_taken[1]   = 1'b1;
+            burst_taken[2]   = 1'b0;
+            burst(3);
+            check_counts(2, 1);
+            farrow_tag = land_tag;
+            if (hop_status[6:0] != 7'd66 + k[6:0])
+                fail("last landing channel wrong after a refused strobe with both slots pending");
+        end
+
         // three tags in flight: the fourth waits, the fifth queues behind it
         farrow_tag = land_tag;
         landings_before = land_count;
@@ -483,7 +592,7 @@
             if (epoch_loaded !== 4'd0)
                 fail("a channel is loaded after the core reset");
             expect_landings = 1;
-            check_clean(7'd80 + hops[6:0]);
+            check_clean(7'd20 + hops[6:0]);
             farrow_tag = land_tag;
         end
 
@@ -496,7 +605,7 @@
                     begin
                         if (offset < 0)
                             repeat (-offset) @(negedge clk_bt);
-                        strobe(7'd90, 1'b1);
+                        strobe(7'd55, 1'b1);
                     end
                     begin
                         if (offset > 0)
@@ -519,12 +628,13 @@
                     take_count = land_count;
                 expect_landings = 1;
                 farrow_tag = land_tag;
-                check_clean(7'd100 + offset[6:0]);
+                check_clean(7'd30 + offset[6:0]);
                 farrow_tag = land_tag;
             end
         end
 
-        // strobes while the core is in reset are ignored
+        // strobes while the core is in reset are ignored, a refused channel too
+        mark;
         fork
             pulse_d4_reset(40);
             begin
@@ -532,8 +642,11 @@
                 strobe(7'd5, 1'b0);
                 strobe(7'd6, 1'b0);
                 strobe(7'd7, 1'b0);
+                strobe(7'd127, 1'b0);
             end
         join
+        if (request_toggles != requests_mark || drop_toggles != drops_mark)
+            fail("strobes during the core reset changed a capture toggle");
         farrow_tag = 2'd0;
         expect_landings = 0;
         repeat (40) @(negedge clk_bt);
