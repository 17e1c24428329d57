diff -ru a/model/kcal_model.sv b/model/kcal_model.sv
--- a/model/kcal_model.sv
+++ b/model/kcal_model.sv
@@ -12,7 +12,7 @@
   localparam int FIRST_PRESENT = 11;
   localparam int HAZARD_DISTANCE = 4;
   localparam int COUNTER_MAX = 32'h0000ffff;
-  localparam logic [31:0] ID_VALUE = 32'h4b434c01;
+  localparam logic [31:0] ID_VALUE = 32'h4b434c02;
   localparam logic [31:0] CONFIG_RESET = 32'h000000f0;
   localparam logic [31:0] CONFIG_READABLE = 32'h000000f1 | ((32'h1 << NTAP) - 1) << 1;
 
@@ -27,6 +27,7 @@
   localparam logic [15:0] ADDR_CLEAR_DROP = 16'h0007;
   localparam logic [15:0] ADDR_CLEAR = 16'h0008;
   localparam logic [15:0] ADDR_BIST = 16'h0009;
+  localparam logic [15:0] ADDR_BURST = 16'h000a;
 
   // Table numbers in the table space
   localparam int TABLE_PEDESTAL = 0;
@@ -351,6 +352,10 @@
     int clear_drop_count;
     clear_mode_t clear_mode[LANES];
 
+    // Edges of the last-word transfers that BURST_COUNT holds
+    int burst_edges[$];
+    bit burst_unsure;
+
     // Results and bursts
     result_t results[$];
     burst_t bursts[$];
@@ -401,6 +406,8 @@
       overflow_count = 0;
       illegal_count = 0;
       clear_drop_count = 0;
+      burst_edges.delete();
+      burst_unsure = 0;
       foreach (bursts[i]) begin
         bursts[i].ended = 1;
         bursts[i].closed = 1;
@@ -421,6 +428,47 @@
       return count < COUNTER_MAX ? count + 1 : count;
     endfunction
 
+    function int saturate(input int count);
+      return count < COUNTER_MAX ? count : COUNTER_MAX;
+    endfunction
+
+    // A word with m_axis_tlast was transferred on this edge
+    function void burst_sent(input int edge_now);
+      burst_edges.push_back(edge_now);
+    endfunction
+
+    // Clear BURST_COUNT by a write on an edge from first_edge to last_edge.
+    // A transfer on the write's edge or later counts, an earlier one is lost
+    // or cleared. A transfer inside the range leaves the count unknown.
+    function void clear_burst_count(input int first_edge, input int last_edge);
+      int kept[$];
+      foreach (burst_edges[i]) begin
+        if (burst_edges[i] >= last_edge) begin
+          kept.push_back(burst_edges[i]);
+        end else if (burst_edges[i] >= first_edge) begin
+          burst_unsure = 1;
+        end
+      end
+      burst_edges = kept;
+    endfunction
+
+    // Range of BURST_COUNT for a read raised on first_edge and acknowledged on last_edge
+    function bit burst_range(input int first_edge, input int last_edge, output int low, output int high);
+      low = 0;
+      high = 0;
+      foreach (burst_edges[i]) begin
+        if (burst_edges[i] <= first_edge) begin
+          low++;
+        end
+        if (burst_edges[i] <= last_edge) begin
+          high++;
+        end
+      end
+      low = saturate(low);
+      high = saturate(high);
+      return !burst_unsure;
+    endfunction
+
     // Results with their edge less than or equal to limit, at the head of the packer
     function int available(input int limit);
       int count;
@@ -667,9 +715,10 @@
           ADDR_OVERFLOW:   value = 32'(overflow_count);
           ADDR_ILLEGAL:    value = 32'(illegal_count);
           ADDR_CLEAR_DROP: value = 32'(clear_drop_count);
+          ADDR_BURST:      value = 32'(saturate(burst_edges.size()));
           default:         value = '0;
         endcase
-        return 1;
+        return address != ADDR_BURST || !burst_unsure;
       end
       if (mbist_en) begin
         return 1;
