diff -ru a/rtl/cpc_error_unit.sv b/rtl/cpc_error_unit.sv
--- a/rtl/cpc_error_unit.sv	2026-12-25 22:40:27.532243629 +0000
+++ b/rtl/cpc_error_unit.sv	2026-12-25 22:40:27.666689912 +0000
@@ -43,6 +43,7 @@
   output logic                     check_en,
   output logic                     timeout_en,
   output logic                     cap_en,
+  output logic                     cap_pulse_en,
   output logic [TIMEOUT_W-1:0]     timeout
 );
 
@@ -57,6 +58,7 @@
   localparam logic [7:0] ADDR_CONFIG = 8'h04;
   localparam logic [3:0] SNAPSHOT_PAGE = 4'h1;
   localparam int CTRL_SNAPSHOT_BIT = 3;
+  localparam int CTRL_PULSE_BIT = 4;
   localparam logic [TIMEOUT_W-1:0] TIMEOUT_RESET = TIMEOUT_W'(320);
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(SCAN_CHAINS), 8'(QUEUE_DEPTH), 3'd0, 5'(NUM_BANKS)};
 
@@ -204,13 +206,22 @@
     end
   end
 
+  // CTRL bit 4, added in revision 2 without a clock gate
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cap_pulse_en <= 1'b0;
+    end else if (cfg_write & (cfg_addr == ADDR_CTRL)) begin
+      cap_pulse_en <= cfg_data[CTRL_PULSE_BIT];
+    end
+  end
+
   // register read
   assign snapshot_page = {{(15 - COUNTERS){32'd0}}, snapshot};
 
   always_comb begin
     read_value = '0;
     case (cfg_addr)
-      ADDR_CTRL: read_value = {29'd0, cap_en, timeout_en, check_en};
+      ADDR_CTRL: read_value = {27'd0, cap_pulse_en, 1'b0, cap_en, timeout_en, check_en};
       ADDR_TIMEOUT: read_value = 32'(timeout);
       ADDR_STATUS: read_value = {30'd0, record_lost, any_bank_marked};
       ADDR_ID: read_value = DESIGN_ID;
diff -ru a/rtl/cpc_fault_collect.sv b/rtl/cpc_fault_collect.sv
--- a/rtl/cpc_fault_collect.sv	2026-12-25 22:40:27.532275159 +0000
+++ b/rtl/cpc_fault_collect.sv	2026-12-25 22:40:27.667060207 +0000
@@ -16,6 +16,7 @@
   input  logic                                        clk,
   input  logic                                        rst,
   input  logic                                        scan_en,
+  input  logic                                        cap_pulse_en,
 
   input  logic [NUM_BANKS-1:0]                        fault_valid,
   input  logic [NUM_BANKS-1:0][FAULT_FIELDS_W-1:0]    fault_fields,
@@ -358,12 +359,18 @@
 
   capacity_record_finds_room: assert property (@(posedge clk) disable iff (rst) cap_moving |-> out_free);
 
-  // fault pulse: a fault or a timeout in any bank
+  // A capacity record is new in the cycle that loads its time, which is also
+  // the cycle after a take when a new record follows at once.
+  logic [NUM_BANKS-1:0] cap_new;
+
+  assign cap_new = cap_valid & (cap_seen_n | ~cap_took_n);
+
+  // fault pulse: a fault or a timeout in any bank, or a new capacity record
   always_ff @(posedge clk) begin
     if (rst) begin
       fault_pulse <= 1'b0;
     end else begin
-      fault_pulse <= |(cnt_fault | cnt_timeout);
+      fault_pulse <= |(cnt_fault | cnt_timeout) | (cap_pulse_en & (|cap_new));
     end
   end
 
diff -ru a/rtl/cpc_pkg.sv b/rtl/cpc_pkg.sv
--- a/rtl/cpc_pkg.sv	2026-12-25 22:40:27.532405087 +0000
+++ b/rtl/cpc_pkg.sv	2026-12-25 22:40:27.665730806 +0000
@@ -107,9 +107,9 @@
   // writable registers and the width of their fields
   localparam logic [7:0] CFG_ADDR_CTRL = 8'h00;
   localparam logic [7:0] CFG_ADDR_TIMEOUT = 8'h01;
-  localparam int CTRL_W = 4;
+  localparam int CTRL_W = 5;
 
-  localparam logic [31:0] DESIGN_ID = 32'h4350_4301;
+  localparam logic [31:0] DESIGN_ID = 32'h4350_4302;
 
   // counter increments from fault collection, per cycle
   localparam int INC_W = $clog2(NUM_BANKS + 1);
diff -ru a/rtl/trough_cpc.sv b/rtl/trough_cpc.sv
--- a/rtl/trough_cpc.sv	2026-12-25 22:40:27.532520438 +0000
+++ b/rtl/trough_cpc.sv	2026-12-25 22:40:27.667619271 +0000
@@ -116,6 +116,7 @@
   logic                 check_en;
   logic                 timeout_en;
   logic                 cap_en;
+  logic                 cap_pulse_en;
   logic [TIMEOUT_W-1:0] timeout;
 
   // time base of the banks
@@ -298,6 +299,7 @@
     .clk              (clk),
     .rst              (strip_rst),
     .scan_en          (scan_en),
+    .cap_pulse_en     (cap_pulse_en),
     .fault_valid      (fault_valid),
     .fault_fields     (fault_fields),
     .fault_taken      (fault_taken),
@@ -369,6 +371,7 @@
     .check_en         (check_en),
     .timeout_en       (timeout_en),
     .cap_en           (cap_en),
+    .cap_pulse_en     (cap_pulse_en),
     .timeout          (timeout)
   );
 
