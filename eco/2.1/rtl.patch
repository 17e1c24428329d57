--- a/rtl/kcal_top_regport.sv
+++ b/rtl/kcal_top_regport.sv
@@ -27,7 +27,9 @@
 
   logic request;
   logic answer_rst_n;
+  logic ack_arrived;
   logic ack_seen;
+  logic core_running;
   logic core_ready;
   logic idle;
   logic held_clk;
@@ -57,9 +59,32 @@
     .clk      (reg_clk),
     .rst_n    (answer_rst_n),
     .data_in  (core_ack),
-    .data_out (ack_seen)
+    .data_out (ack_arrived)
   );
 
+  // The core reset clears the synchronizers at any point of a reg_clk
+  // cycle. Only single registers take a level that it clears: ack_seen
+  // retimes the acknowledge for the request and the read data, and reg_ack
+  // alone takes core_running, which is low from the core reset until the
+  // first edge after it. An acknowledge that ack_seen took before the reset
+  // then withdraws the request without an answer, and the port, idle
+  // again, forwards the held request once the core is ready.
+  always_ff @(posedge reg_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ack_seen <= 1'b0;
+    end else begin
+      ack_seen <= ack_arrived;
+    end
+  end
+
+  always_ff @(posedge reg_clk or negedge answer_rst_n) begin
+    if (!answer_rst_n) begin
+      core_running <= 1'b0;
+    end else begin
+      core_running <= 1'b1;
+    end
+  end
+
   kcal_sync u_idle_sync (
     .clk      (reg_clk),
     .rst_n    (answer_rst_n),
@@ -90,14 +115,20 @@
   always_ff @(posedge reg_clk or negedge rst_n) begin
     if (!rst_n) begin
       forward_request <= 1'b0;
-      reg_ack         <= 1'b0;
     end else begin
       if (idle && request && core_ready) begin
         forward_request <= 1'b1;
       end else if (answer) begin
         forward_request <= 1'b0;
       end
-      if (answer) begin
+    end
+  end
+
+  always_ff @(posedge reg_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reg_ack <= 1'b0;
+    end else begin
+      if (answer && core_running) begin
         reg_ack <= 1'b1;
       end else if (reg_ack && !request) begin
         reg_ack <= 1'b0;
