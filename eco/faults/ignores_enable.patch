deliberate test bug: the capacity pulse ignores CTRL bit 4

diff -ru a/build/eco/src/rtl/cpc_fault_collect.sv b/build/eco/src/rtl/cpc_fault_collect.sv
--- a/build/eco/src/rtl/cpc_fault_collect.sv
+++ b/build/eco/src/rtl/cpc_fault_collect.sv
@@ -370,7 +370,7 @@
     if (rst) begin
       fault_pulse <= 1'b0;
     end else begin
-      fault_pulse <= |(cnt_fault | cnt_timeout) | (cap_pulse_en & (|cap_new));
+      fault_pulse <= |(cnt_fault | cnt_timeout) | (|cap_new);
     end
   end
 
