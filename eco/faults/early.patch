deliberate test bug: the capacity pulse comes one cycle early, in the cycle of the record's time

diff -ru a/build/eco/src/rtl/cpc_fault_collect.sv b/build/eco/src/rtl/cpc_fault_collect.sv
--- a/build/eco/src/rtl/cpc_fault_collect.sv
+++ b/build/eco/src/rtl/cpc_fault_collect.sv
@@ -366,14 +366,18 @@
   assign cap_new = cap_valid & (cap_seen_n | ~cap_took_n);
 
   // fault pulse: a fault or a timeout in any bank, or a new capacity record
+  logic fault_pulse_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      fault_pulse <= 1'b0;
+      fault_pulse_q <= 1'b0;
     end else begin
-      fault_pulse <= |(cnt_fault | cnt_timeout) | (cap_pulse_en & (|cap_new));
+      fault_pulse_q <= |(cnt_fault | cnt_timeout);
     end
   end
 
+  assign fault_pulse = fault_pulse_q | (~rst & cap_pulse_en & (|cap_new));
+
   // counter pulses, sampled inverted before they are added
   logic [NUM_BANKS-1:0] sampled_done_n;
   logic [NUM_BANKS-1:0] sampled_marked_n;
