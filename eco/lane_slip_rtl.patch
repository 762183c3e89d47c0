diff --git a/rtl/rxfe_lane_join.sv b/rtl/rxfe_lane_join.sv
index 18c1d1e..f9c91c7 100644
--- a/rtl/rxfe_lane_join.sv
+++ b/rtl/rxfe_lane_join.sv
@@ -29,6 +29,7 @@ module rxfe_lane_join (
   localparam logic [1:0] FAULT_MISMATCH = 2'd1;
   localparam logic [1:0] FAULT_UNPAIRED = 2'd2;
   localparam logic [1:0] FAULT_LANE_RESET = 2'd3;
+  localparam logic [1:0] FAULT_SLIP = 2'd0;
 
   // Head words
 
@@ -102,6 +103,26 @@ module rxfe_lane_join (
   assign i_rd_en = pair_pop || i_discard || i_stale_drop;
   assign q_rd_en = pair_pop || q_discard || q_stale_drop;
 
+  // Check the fill levels at each pop of a session
+
+  logic slip;
+  logic session_fault;
+  logic [1:0] session_fault_kind;
+
+  rxfe_lane_slip u_slip (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .i_level (i_level),
+    .q_level (q_level),
+    .pop     (pair_pop),
+    .check   (paired_q && pair_pop),
+    .slip    (slip)
+  );
+
+  // A slip is found at a pop, so the pair popped with it still goes out
+  assign session_fault = fault || slip;
+  assign session_fault_kind = fault ? fault_kind : FAULT_SLIP;
+
   // Register the pair and the state
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -113,16 +134,16 @@ module rxfe_lane_join (
       fault_code <= 2'd0;
       discard_count <= 2'd0;
     end else begin
-      if (fault) begin
+      if (session_fault) begin
         paired_q <= 1'b0;
       end else if (pair_pop) begin
         paired_q <= 1'b1;
       end
       s_valid <= pair_pop;
       s_first <= pair_pop && i_start;
-      fault_valid <= fault;
-      if (fault) begin
-        fault_code <= fault_kind;
+      fault_valid <= session_fault;
+      if (session_fault) begin
+        fault_code <= session_fault_kind;
       end
       discard_count <= {1'b0, i_discard} + {1'b0, q_discard};
     end
diff --git a/rtl/rxfe_lane_slip.sv b/rtl/rxfe_lane_slip.sv
new file mode 100644
index 0000000..b3393fe
--- /dev/null
+++ b/rtl/rxfe_lane_slip.sv
@@ -0,0 +1,35 @@
+// Lane slip detector
+
+module rxfe_lane_slip (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [4:0] i_level,
+  input  logic [4:0] q_level,
+  input  logic       pop,
+  input  logic       check,
+  output logic       slip
+);
+
+  // Track lanes left empty by this cycle's pair
+  // A checked cycle never follows a discard, since the join discards only while unpaired.
+
+  logic i_drained_q;
+  logic q_drained_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      i_drained_q <= 1'b1;
+      q_drained_q <= 1'b1;
+    end else begin
+      i_drained_q <= (i_level == {4'd0, pop});
+      q_drained_q <= (q_level == {4'd0, pop});
+    end
+  end
+
+  // Compare the levels at a pop that follows a lane's arrival
+  // Only such a pop has a fixed level difference, zero while the lanes keep the phase bound. Pops
+  // that work off a backlog can see one word more on the leading lane.
+
+  assign slip = check && (i_drained_q || q_drained_q) && (i_level != q_level);
+
+endmodule
