--- a/rtl/hop_capture.v
+++ b/rtl/hop_capture.v
@@ -42,12 +42,17 @@
     // -------------------------------------------------------------------------
     // Strobe decision
     // -------------------------------------------------------------------------
+    // Software may never have written the tuning word and weights of a
+    // channel above 78 (interface, section 3), so such a strobe is refused
+    // like one that finds the next slot pending. It takes no slot and
+    // toggles drop_toggle, so HOP_STATUS[23:16] counts it.
     reg        next_slot;
     wire [1:0] pending   = slot_request ^ ack_sync;
     wire       next_busy = next_slot ? pending[1] : pending[0];
+    wire       refuse    = hop_channel > 7'd78;
     wire       take      = hop_strobe & ~rst & ~core_reset;
-    wire       accept    = take & ~next_busy;
-    wire       drop      = take & next_busy;
+    wire       accept    = take & ~next_busy & ~refuse;
+    wire       drop      = take & (next_busy | refuse);
     wire       clear     = rst & ~xhold;
 
     // The clk_d4 side restarts at slot 0, so both ends realign while the core
@@ -77,7 +82,7 @@
         end
     end
 
-    // dropped strobe
+    // dropped or refused strobe
     always @(posedge clk) begin
         if (clear)
             drop_toggle <= 1'b0;
