deliberate test bug: the capacity pulse comes from the banks' per-event conflict and drop strobes, so an event merged into a waiting record pulses too

diff -ru a/build/eco/src/rtl/cpc_fault_collect.sv b/build/eco/src/rtl/cpc_fault_collect.sv
--- a/build/eco/src/rtl/cpc_fault_collect.sv
+++ b/build/eco/src/rtl/cpc_fault_collect.sv
@@ -363,7 +363,11 @@
   // the cycle after a take when a new record follows at once.
   logic [NUM_BANKS-1:0] cap_new;
 
-  assign cap_new = cap_valid & (cap_seen_n | ~cap_took_n);
+  always_comb begin
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      cap_new[bank] = cnt_conflict[bank] | (|cnt_dropped[bank]);
+    end
+  end
 
   // fault pulse: a fault or a timeout in any bank, or a new capacity record
   always_ff @(posedge clk) begin
