--- a/rtl/core/match_unit.sv
+++ b/rtl/core/match_unit.sv
@@ -4,7 +4,8 @@
 // and first staged beat are read together, and the completion is presented
 // on fab_cpl. A staging slot is released once its second row has been read,
 // but its credit goes back to the remote only when the data beat is taken at
-// the port, or when the data is dropped.
+// the port, or when the data is dropped. From release 1.2, a DATA that the
+// table ignores returns the credit that the remote spent on it.
 module match_unit #(
     parameter int ENTRIES = 128
 ) (
@@ -81,6 +82,17 @@
     logic [6:0]   remote_credit_q;
     logic [6:0]   pending_q;
     logic [1:0]   freed_count;
+    logic         data_spent;
+    logic         stray_return;
+    logic [6:0]   pending_kept;
+    logic [6:0]   pending_kept_next;
+    logic [6:0]   pending_freed;
+    logic [6:0]   pending_stray;
+    logic         keep_freed;
+    logic         keep_stray;
+    logic [6:0]   pending_next;
+    logic [6:0]   remote_kept;
+    logic [6:0]   remote_next;
     logic [6:0]   initial_credits;
     logic [6:0]   slots_used_q;
     logic [6:0]   used_after;
@@ -191,6 +203,36 @@
     assign freed_count = {1'b0, stage_drop | port_release} + {1'b0, replay_free};
     assign credit_pending = pending_q;
 
+    // A DATA spends one of the remote's credits when our count of them is not
+    // zero and a staging slot is free. One that the table ignores (its ID is
+    // not outstanding, has its data already, or is a write) is not staged, and
+    // its credit is gathered for return with the freed slots of the same
+    // cycle, at most three in one cycle. A DATA that finds the count at zero
+    // returns none. One sent while a CREDIT slot is still on its way spends
+    // that credit, and gets it back if the table ignores it.
+    assign data_spent = data_valid & slot_found & (remote_credit_q != 7'd0);
+    assign stray_return = data_spent & !data_accept;
+
+
+    // The freed slots and the table's answer come late in the cycle, so the
+    // gathered count is formed with and without the returned credit, each by
+    // its own adder after the freed slots, and one AND-OR level picks the
+    // sum or the link-up grant.
+    assign pending_kept = credit_taken ? 7'd0 : pending_q;
+    assign pending_kept_next = credit_taken ? 7'd1 : pending_q + 7'd1;
+    assign pending_freed = pending_kept + {5'd0, freed_count};
+    assign pending_stray = pending_kept_next + {5'd0, freed_count};
+    assign keep_freed = credit_enable & !credit_init & !stray_return;
+    assign keep_stray = credit_enable & !credit_init & stray_return;
+    assign pending_next = ({7{keep_freed}} & pending_freed) | ({7{keep_stray}} & pending_stray)
+                        | ({7{credit_init}} & grant);
+
+    // The remote's count is formed with and without the spent credit in the
+    // same way, since a staging slot is found late in the cycle.
+    assign remote_kept = remote_credit_q + (credit_taken ? pending_q : 7'd0);
+    assign remote_next = ({7{credit_enable & !credit_init & !data_spent}} & remote_kept)
+                       | ({7{credit_enable & !credit_init & data_spent}} & (remote_kept - 7'd1));
+
     always_ff @(posedge clk) begin
         if (rst) begin
             slots_used_q <= 7'd0;
@@ -209,16 +251,16 @@
     always_ff @(posedge clk) begin
         if (rst) begin
             pending_q <= 7'd0;
-            remote_credit_q <= 7'd0;
-        end else if (credit_init) begin
-            pending_q <= grant;
-            remote_credit_q <= 7'd0;
-        end else if (!credit_enable) begin
-            pending_q <= 7'd0;
+        end else begin
+            pending_q <= pending_next;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
             remote_credit_q <= 7'd0;
         end else begin
-            pending_q <= (credit_taken ? 7'd0 : pending_q) + {5'd0, freed_count};
-            remote_credit_q <= remote_credit_q + (credit_taken ? pending_q : 7'd0) - {6'd0, data_accept};
+            remote_credit_q <= remote_next;
         end
     end
 
