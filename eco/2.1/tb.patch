--- a/tb/kcal_tb_tests.svh
+++ b/tb/kcal_tb_tests.svh
@@ -1255,6 +1255,158 @@
     drain();
   endtask
 
+  // rst_n across the answer of an access. Release 2.1 retimes the core's
+  // acknowledge once after the synchronizer, so the port takes it one
+  // reg_clk edge before reg_ack rises, and each edge from that one to
+  // reg_ack's is swept. CONFIG values carry bits outside the fields.
+  localparam int ANSWER_EDGES = 1;
+  localparam int ANSWER_POINTS = 9;
+  localparam real ANSWER_FIRST_NS = -2.75;
+  localparam real ANSWER_STEP_NS = 0.5;
+  localparam logic [31:0] ANSWER_START = 32'h00005af5;
+  localparam logic [31:0] ANSWER_WRITE_A = 32'ha5c3c3f3;
+  localparam logic [31:0] ANSWER_WRITE_B = 32'h3c5a0ffe;
+
+  realtime answer_latency;
+  int answer_repeats;
+  int answer_singles;
+
+  function automatic string answer_name(input int access);
+    string name;
+    case (access)
+      0: name = "read of ID";
+      1: name = "read of CONFIG";
+      default: name = "write of CONFIG";
+    endcase
+    return name;
+  endfunction
+
+  function automatic string next_name(input int access, input int next);
+    string name;
+    case (next)
+      0: name = "none";
+      1: name = "write of CONFIG";
+      default: name = answer_name(access == 1 ? 0 : 1);
+    endcase
+    return name;
+  endfunction
+
+  // Access A, with rst_n falling reset_delay after A's reg_req rises (none
+  // in the dry run), then B as soon as A's reg_ack has fallen: next 0 raises
+  // none, 1 writes CONFIG, 2 reads the register that A does not read
+  task automatic answer_race(input int access, input int next, input bit dry, input realtime reset_delay);
+    logic [31:0] value;
+    logic [31:0] wanted;
+    logic [31:0] config_after;
+    logic [31:0] start_value;
+    logic [15:0] next_address;
+    bit acknowledged;
+    bit again;
+    realtime raised_at;
+    realtime reset_at;
+    realtime ack_at;
+
+    // Known CONFIG, and read data that A never returns
+    reg_write(ADDR_CONFIG, ANSWER_START);
+    start_value = ANSWER_START & CONFIG_READABLE;
+    reg_check(access == 0 ? ADDR_CONFIG : ADDR_ID);
+
+    next_address = access == 1 ? ADDR_ID : ADDR_CONFIG;
+    reset_at = 1.0e15;
+    raised_at = 0;
+    again = 0;
+    config_after = '0;
+    fork
+      begin
+        case (access)
+          0: reg_transfer(0, ADDR_ID, 0, value, acknowledged);
+          1: reg_transfer(0, ADDR_CONFIG, 0, value, acknowledged);
+          default: reg_transfer(1, ADDR_CONFIG, ANSWER_WRITE_A, value, acknowledged);
+        endcase
+        ack_at = last_ack_time;
+        if (!acknowledged) begin
+          fail($sformatf("%s met by rst_n was not acknowledged", answer_name(access)));
+        end
+
+        // A reset before reg_ack runs A again after it, on the reset value
+        again = reset_at < ack_at;
+        if (access == 2 && (dry || again)) begin
+          config_after = ANSWER_WRITE_A & CONFIG_READABLE;
+        end else if (dry) begin
+          config_after = start_value;
+        end else begin
+          config_after = CONFIG_RESET;
+        end
+        case (access)
+          0: wanted = ID_VALUE;
+          1: wanted = again || dry ? config_after : start_value;
+          default: wanted = '0;
+        endcase
+        if (value !== wanted) begin
+          fail($sformatf("%s met by rst_n %0.2f ns after reg_req returned 0x%08h, expected 0x%08h", answer_name(access),
+                         reset_at - raised_at, value, wanted));
+        end
+
+        // Raise B at once, or none
+        case (next)
+          0: begin
+            repeat (12) begin
+              @(negedge reg_clk);
+            end
+          end
+          1: begin
+            reg_transfer(1, ADDR_CONFIG, ANSWER_WRITE_B, value, acknowledged, 0, 1);
+            wanted = '0;
+          end
+          default: begin
+            reg_transfer(0, next_address, 0, value, acknowledged, 0, 1);
+            wanted = next_address == ADDR_ID ? ID_VALUE : config_after;
+          end
+        endcase
+        if (next != 0 && (!acknowledged || value !== wanted)) begin
+          fail($sformatf("request B after a %s met by rst_n %0.2f ns after reg_req returned 0x%08h, expected 0x%08h",
+                         answer_name(access), reset_at - raised_at, value, wanted));
+        end
+      end
+      begin
+        @(posedge reg_req);
+        raised_at = $realtime;
+        if (!dry) begin
+          #(reset_delay);
+          reset_at = $realtime;
+          rst_n = 0;
+          #(RESET_CYCLES * clk_period + 0.5);
+          rst_n = 1;
+          release_mark = edge_count;
+          core_release_edge = edge_count;
+        end
+      end
+    join
+
+    // The acknowledge comes on the dry run's edge unless the reset came first
+    if (dry) begin
+      answer_latency = ack_at - raised_at;
+    end else if (again && ack_at <= raised_at + answer_latency + 0.01) begin
+      fail("reg_ack rose on the dry run's edge though rst_n fell before it");
+    end else if (!again && (ack_at < raised_at + answer_latency - 0.01 || ack_at > raised_at + answer_latency + 0.01)) begin
+      fail($sformatf("reg_ack rose %0.2f ns after reg_req, the dry run %0.2f ns", ack_at - raised_at, answer_latency));
+    end else if (again) begin
+      answer_repeats++;
+    end else begin
+      answer_singles++;
+    end
+
+    // B's write, or what A left
+    idle(4);
+    reg_read(ADDR_CONFIG, value);
+    wanted = next == 1 ? ANSWER_WRITE_B & CONFIG_READABLE : config_after;
+    if (value !== wanted) begin
+      fail($sformatf("CONFIG is 0x%08h after a %s met by rst_n %0.2f ns after reg_req and B %s, expected 0x%08h",
+                     value, answer_name(access), reset_at - raised_at, next_name(access, next), wanted));
+    end
+    model.apply_write(ADDR_CONFIG, wanted);
+  endtask
+
   // Resets alone, together, in mid-traffic and in each cycle of a transfer
   task automatic test_resets();
     cycle_t plan[$];
@@ -1393,6 +1545,26 @@
     end
     reg_check(ADDR_ID);
 
+    // rst_n around the edges on which the port takes the core's acknowledge
+    progress("rst_n across the answer of an access");
+    for (int kind = 0; kind < 9; kind++) begin
+      answer_repeats = 0;
+      answer_singles = 0;
+      answer_race(kind / 3, kind % 3, 1, 0);
+      for (int edge_index = 0; edge_index <= ANSWER_EDGES; edge_index++) begin
+        for (int point = 0; point < ANSWER_POINTS; point++) begin
+          answer_race(kind / 3, kind % 3, 0, answer_latency - (ANSWER_EDGES - edge_index) * reg_period + ANSWER_FIRST_NS +
+                      point * ANSWER_STEP_NS);
+        end
+      end
+      progress($sformatf("A %s, B %s: reg_ack %0.2f ns after reg_req, %0d resets before it and %0d after",
+                         answer_name(kind / 3), next_name(kind / 3, kind % 3), answer_latency, answer_repeats,
+                         answer_singles));
+      if (answer_repeats == 0 || answer_singles == 0) begin
+        fail("the rst_n sweep did not land on both sides of reg_ack");
+      end
+    end
+
     // reg_rst_n in each cycle of a transfer, then a request in its first cycle
     progress("reg_rst_n in each cycle of a transfer");
     for (int offset = 0; offset < 64; offset++) begin
