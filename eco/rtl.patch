--- a/rtl/kcal_top_control.sv
+++ b/rtl/kcal_top_control.sv
@@ -37,13 +37,14 @@
   input  logic [3:0]      lane_clear_drop,
   input  logic            overflow_flag,
   output logic            ovf_clear,
+  input  logic            burst_sent,
 
   input  logic            bist_done,
   input  logic            bist_fail,
   input  logic [11:0]     bist_fail_bits
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4b434c01;
+  localparam logic [31:0] ID_VALUE = 32'h4b434c02;
 
   localparam logic [14:0] ADDR_ID         = 15'h0000;
   localparam logic [14:0] ADDR_CONFIG     = 15'h0001;
@@ -55,6 +56,7 @@
   localparam logic [14:0] ADDR_CLEAR_DROP = 15'h0007;
   localparam logic [14:0] ADDR_CLEAR      = 15'h0008;
   localparam logic [14:0] ADDR_BIST       = 15'h0009;
+  localparam logic [14:0] ADDR_BURST      = 15'h000a;
 
   logic        request;
   logic        exec_state;
@@ -87,6 +89,7 @@
   logic [15:0] overflow_count;
   logic [15:0] illegal_count;
   logic [15:0] clear_drop_count;
+  logic [15:0] burst_count;
 
   // Synchronize the forwarded request
   kcal_sync u_request_sync (
@@ -270,6 +273,15 @@
     .value     (clear_drop_count)
   );
 
+  kcal_top_counter u_burst_counter (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .increment ({2'b00, burst_sent}),
+    .clear     (register_write && access_addr == ADDR_BURST),
+    .value     (burst_count)
+  );
+
   // Read multiplexer
   always_comb begin
     case (access_addr)
@@ -284,6 +296,7 @@
       ADDR_CLEAR_DROP: read_value = {16'd0, clear_drop_count};
       ADDR_CLEAR:      read_value = {28'd0, clear_busy};
       ADDR_BIST:       read_value = {14'd0, bist_fail, bist_done, 4'd0, bist_fail_bits};
+      ADDR_BURST:      read_value = {16'd0, burst_count};
       default:         read_value = '0;
     endcase
   end
--- a/rtl/kcal_top_stream.sv
+++ b/rtl/kcal_top_stream.sv
@@ -19,7 +19,8 @@
   output logic             m_axis_tvalid,
   output logic             m_axis_ovf,
 
-  output logic [2:0]       dropped_results
+  output logic [2:0]       dropped_results,
+  output logic             burst_sent
 );
 
   typedef struct packed {
@@ -153,6 +154,17 @@
     end
   end
 
+  // Last-word transfer, counted by the register file. It runs on the
+  // ungated clock because a gate that closes after the last word would
+  // leave it at 1.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_sent <= 1'b0;
+    end else begin
+      burst_sent <= out_valid && out_last && m_axis_tready;
+    end
+  end
+
   always_comb begin
     dropped_results = '0;
     for (int quarter = 0; quarter < 4; quarter++) begin
--- a/rtl/kinglet_cal.sv
+++ b/rtl/kinglet_cal.sv
@@ -72,6 +72,7 @@
   logic [2:0]       illegal_events;
   logic [2:0]       overflow_events;
   logic             ovf_clear;
+  logic             burst_sent;
 
   logic             forward_request;
   logic             held_we;
@@ -199,7 +200,8 @@
     .m_axis_tlast    (m_axis_tlast),
     .m_axis_tvalid   (m_axis_tvalid),
     .m_axis_ovf      (m_axis_ovf),
-    .dropped_results (overflow_events)
+    .dropped_results (overflow_events),
+    .burst_sent      (burst_sent)
   );
 
   // Register port
@@ -255,6 +257,7 @@
     .lane_clear_drop  (lane_clear_drop),
     .overflow_flag    (m_axis_ovf),
     .ovf_clear        (ovf_clear),
+    .burst_sent       (burst_sent),
     .bist_done        (mbist_done),
     .bist_fail        (mbist_fail),
     .bist_fail_bits   (bist_fail_bits)
